source flow/settings.tcl

source scripts/results.tcl
source $released_floorplan

# targets of the specification
set target_utilization 0.62
set utilization_band 0.04
set target_aspect 1.2
set target_chains 16
set target_top_layer M7
set target_reserve [expr {1.0 / 3}]
set pin_rules {
    {rf_*}    top    M5
    {rq_*}    top    M5
    {cb_*}    left   M4
    {clk}     left   M4
    {rst_n}   left   M4
    {res_*}   right  M4
    {scan_*}  bottom M5
}

# flow settings
check {abs($utilization - $target_utilization) < 1e-6} "settings: utilization $utilization"
check {abs($aspect - $target_aspect) < 1e-6} "settings: aspect $aspect"
check {$scan_chains == $target_chains} "settings: $scan_chains scan chains"
check {$max_layer eq $target_top_layer} "settings: top routing layer $max_layer"
check {$reserve_layer eq $target_top_layer} "settings: reserve on $reserve_layer"
check {$pin_layer_horizontal eq "M4" && $pin_layer_vertical eq "M5"} "settings: pins on $pin_layer_horizontal and $pin_layer_vertical"

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}

# released pins by name, as {layer x_min y_min x_max y_max} in database units
# Every figure is taken relative to the lower left corner of the released die,
# which is the origin of the abstract.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc units {values} {
    return [lmap value $values { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }]
}
lassign [units [lrange $released_die 0 1]] origin_x origin_y
set released_boxes {}
foreach pin $released_pins {
    lassign $pin name layer edge x_min y_min x_max y_max
    lassign [units [list $x_min $y_min $x_max $y_max]] x_min y_min x_max y_max
    dict set released_boxes $name [list $layer [expr {$x_min - $origin_x}] [expr {$y_min - $origin_y}] \
        [expr {$x_max - $origin_x}] [expr {$y_max - $origin_y}]]
}

proc box_entry {box {x 0} {y 0}} {
    return [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
        [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
}

proc compare_pins {found where} {
    global released_boxes released_name
    set missing {}
    set moved {}
    dict for {name box} $released_boxes {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne [list $box]} {
            lappend moved "$name at [join [dict get $found $name] {, }], released $box"
        }
    }
    set extra [lmap name [dict keys $found] { expr {[dict exists $released_boxes $name] ? [continue] : $name} }]
    foreach line [concat [lmap name $missing { string cat "$name missing" }] [lmap name $extra { string cat "$name not released" }] $moved] {
        miss "$where: $line"
    }
    check {![llength $missing] && ![llength $extra] && ![llength $moved]} \
        "$where: [dict size $found] pins against [dict size $released_boxes] of $released_name ([llength $missing] missing, [llength $extra] not released, [llength $moved] moved)"
}

# abstract against the released outline and pins
# Only the abstract is read, and the check ends there.
if {[info exists ::env(CHECK_LEF)]} {
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        miss "no macro $design in $::env(CHECK_LEF)"
        finish
    }
    lassign [units $released_die] x_min y_min x_max y_max
    set released_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    set size [list [$master getWidth] [$master getHeight]]
    check {$size eq $released_size} "abstract: size $size units, released $released_size"
    check {[$master getOrigin] eq {0 0}} "abstract: origin [$master getOrigin]"
    set found {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [box_entry $box]
            }
        }
        dict set found [$term getName] $boxes
    }
    compare_pins $found abstract
    finish
    exit
}

read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set placed_utilization [expr {$used / $core_area}]
check {abs($core_width / $core_height - $target_aspect) < 0.01} [format "aspect %.3f (core %.2f x %.2f um)" [expr {$core_width / $core_height}] $core_width $core_height]
check {abs($placed_utilization - $target_utilization) <= $utilization_band} [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $placed_utilization}]]

# outline, pins and reserve bands against the released ones
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check {$die_box eq [units $released_die]} "die $die_box units, released [units $released_die]"
check {$core_box eq [units $released_core]} "core $core_box units, released [units $released_core]"
set found {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [box_entry $box $origin_x $origin_y]
        }
    }
    dict set found [$bterm getName] $boxes
}
compare_pins $found layout
set found_bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserve_layer} {
        lappend found_bands [list $reserve_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set expected_bands [lmap band $released_bands { list [lindex $band 0] {*}[units [lrange $band 1 4]] }]
check {[lsort $found_bands] eq [lsort $expected_bands]} "[llength $found_bands] $reserve_layer bands at the [llength $expected_bands] released ones"

# macros: count, place, orientation and the channel that their pins face
check {[llength $macros] == 14} "[llength $macros] macros"
set channel_min 10.0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {$orientation ni {R0 MY MX R180}} {
        miss "$name orientation $orientation"
        continue
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            miss "$name overlaps [$other getName]"
        }
    }
    # the pins stand on the west edge of the master
    if {$orientation in {R0 MX}} {
        set front [list [expr {[$box xMin] - round($channel_min * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
        set side west
    } else {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel_min * $dbu)}] [$box yMax]]
        set side east
    }
    set blocked ""
    if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
        set blocked "the core edge"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [lindex $front 2] && [$other_box xMax] > [lindex $front 0]
            && [$other_box yMin] < [lindex $front 3] && [$other_box yMax] > [lindex $front 1]} {
            set blocked [$other getName]
        }
    }
    if {$blocked ne ""} {
        miss "$name ($orientation) faces $blocked on its $side side"
    } else {
        pass "$name ($orientation) faces a channel on its $side side"
    }
}

# macro bands by master
set third [expr {[$core dx] / 3.0}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            check {[$core yMax] - [$box yMax] < 1 * $dbu} "$name at the north edge"
        }
        fakeram7_64x256 {
            check {[$box yMin] - [$core yMin] < 1 * $dbu} "$name at the south edge"
        }
        fakeram7_128x64 {
            check {[$box xMin] - [$core xMin] < 1 * $dbu} "$name at the west edge"
        }
    }
}
set windows [lsort -dictionary [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]} }]]
foreach name $windows index {0 1 2 3 4 5 6 7 8} {
    set box [[$block findInst $name] getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / int($third)}]
    check {$column == $index / 3} "$name over the fine group of reference [expr {$index / 3}]"
}

# keep-outs: no cell within the halo of a macro
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
check {$intruders == 0} "$intruders cells within $macro_halo um of a macro"

# pins: edge and layer of every port
proc pin_edge {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}
set wrong 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule ""
    foreach {pattern edge layer} $pin_rules {
        if {[string match $pattern $name]} {
            set rule [list $edge $layer]
            break
        }
    }
    if {$rule eq ""} {
        miss "$name has no rule"
        continue
    }
    incr counted
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        miss "$name is not placed"
        incr wrong
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set found [list [pin_edge $box] [[$box getTechLayer] getName]]
            if {$found ne $rule} {
                if {$wrong < 10} {
                    miss "$name on [lindex $found 0] [lindex $found 1], not [lindex $rule 0] [lindex $rule 1]"
                }
                incr wrong
            }
        }
    }
}
check {$wrong == 0} "$counted ports on their edges and layers ($wrong wrong)"

# routing layers and the M7 reserve
set layer [[ord::get_db_tech] findLayer $target_top_layer]
check {[$layer getDirection] eq "VERTICAL"} "$target_top_layer runs vertically"
set pitch [$layer getPitchX]
set offset [lindex [[$block findTrackGrid $layer] getGridX] 0]
set tracks [llength [[$block findTrackGrid $layer] getGridX]]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
set blocked 0
foreach track [[$block findTrackGrid $layer] getGridX] {
    foreach band $bands {
        if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
            incr blocked
            break
        }
    }
}
set share [expr {$tracks ? double($blocked) / $tracks : 0}]
check {[llength $bands] >= 3} "[llength $bands] reserve bands on $target_top_layer"
check {abs($share - $target_reserve) < 0.01} [format "reserve holds %d of %d tracks (%.1f%%)" $blocked $tracks [expr {100 * $share}]]
set full 1
foreach band $bands {
    if {[lindex $band 2] > [$die yMin] || [lindex $band 3] < [$die yMax]} {
        set full 0
    }
}
check {$full} "reserve bands span the die from south to north"
set gaps {}
for {set index 1} {$index < [llength $bands]} {incr index} {
    lappend gaps [expr {[lindex $bands $index 0] - [lindex $bands [expr {$index - 1}] 0]}]
}
if {[llength $gaps]} {
    check {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] <= 2 * $pitch} "reserve bands evenly spaced"
}
# scan chains: each from scan_in[i] through SI pins to scan_out[i]
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        incr plain
    }
}
check {$plain == 0} "$plain flops without scan"
# scan inputs and outputs found from a net through the buffers and
# inverters that the layout puts in, as {SI inst} or {port name}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list SI $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        miss "chain $chain has no input port"
        continue
    }
    set net [$input getNet]
    set length 0
    set ended 0
    while {$length <= [dict size $flops]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set ended [expr {$object eq "scan_out\[$chain\]"}]
            break
        }
        dict incr flops [$object getName]
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {!$ended} {
        miss "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    lappend lengths $length
}
set twice [llength [lmap {name count} $flops { expr {$count > 1 ? $name : [continue]} }]]
set missing [llength [lmap {name count} $flops { expr {$count == 0 ? $name : [continue]} }]]
check {$twice == 0 && $missing == 0} "every scan flop in one chain ($missing left out, $twice in two)"
if {[llength $lengths]} {
    check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

finish
