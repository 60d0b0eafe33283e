source flow/settings.tcl

set trial_dir $::env(METAL_TRIAL_DIR)
set start_def $trial_dir/start.def
set start_spef $trial_dir/start.spef
set stage metal_trial

# choice of cluster and net
set reach 10.0
set least_slack 100.0
set most_loads 4
# routing window around the spliced pins, whose held wires become obstacles
set window_margin 12.0
set route_margin 4.0

set_thread_count $threads
load_libraries slow
read_def $start_def
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
read_spef $start_spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rule and wiring faults of the start layout, which the trial must not add to
proc violations {report} {
    set count 0
    set nets {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    dict incr nets $name
                }
            }
        }
    }
    close $handle
    list $count $nets
}

set wiring_before [check_wiring]
detailed_route -check_only -output_drc $trial_dir/start_drc.rpt
lassign [violations $trial_dir/start_drc.rpt] drc_before

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# spare inverter pairs that are free
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    dict lappend members $cluster $inst
}
if {![dict size $members]} {
    error "metal trial: the layout holds no spare cluster"
}
set clusters {}
dict for {cluster insts} $members {
    set pair {}
    foreach kind {inv0 inv1} {
        set inst [$block findInst ${cluster}_$kind]
        if {$inst eq "NULL" || ![string match INV* [[$inst getMaster] getName]]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getName] ne "${cluster}_low" || [[$inst findITerm Y] getNet] ne "NULL"} {
            break
        }
        lappend pair $inst
    }
    if {[llength $pair] != 2} {
        puts "metal trial: $cluster has no free inverter pair"
        continue
    }
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    dict set clusters $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
puts "metal trial: [dict size $clusters] clusters with a free inverter pair"

# A candidate is a plain data net: one driver and a few loads on standard cells, no port, no
# clock, scan or clock-gate pin, no spare, and not fed from a port through buffers and inverters,
# which leaves out the reset and scan enable trees.
proc fed_from_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc plain_data {net} {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
        || [string match spare_* [$net getName]]} {
        return 0
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
            || [regexp {^(ICG|TIE)} [$master getName]]} {
            return 0
        }
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {CLK SE SI}} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    expr {$drivers == 1 && $loads >= 1 && $loads <= $::most_loads && ![fed_from_port $net]}
}

# The nearest net within reach of a cluster centre, by its farthest pin, with setup slack to
# spare for two more inverters.
set best {}
foreach net [$block getNets] {
    if {![plain_data $net]} {
        continue
    }
    set places [lmap iterm [$net getITerms] { centre [$iterm getInst] }]
    dict for {cluster place} $clusters {
        if {[distance [lindex $places 0] $place] > $reach} {
            continue
        }
        set farthest 0.0
        foreach pin $places {
            set farthest [expr {max($farthest, [distance $pin $place])}]
        }
        if {$farthest > $reach || ([llength $best] && $farthest >= [lindex $best 2])} {
            continue
        }
        set pin [get_pins -quiet [pin_name [$net getFirstOutput]]]
        set slack [expr {[llength $pin] ? [get_property $pin slack_max] : ""}]
        if {![string is double -strict $slack] || $slack < $least_slack} {
            continue
        }
        set best [list $cluster $net $farthest $slack]
    }
}
if {![llength $best]} {
    error "metal trial: no plain data net within $reach um of a free inverter pair with $least_slack ps of slack"
}
lassign $best cluster net farthest slack_before
set driver [$net getFirstOutput]
set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
set inv0 [$block findInst ${cluster}_inv0]
set inv1 [$block findInst ${cluster}_inv1]
set tie [$block findNet ${cluster}_low]
puts "metal trial: cluster $cluster at [format {%.2f %.2f} {*}[dict get $clusters $cluster]] um"
puts "metal trial: net [$net getName], driver [pin_name $driver] ([[[$driver getInst] getMaster] getName])"
foreach iterm $loads {
    puts "metal trial: load [pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
}
puts [format "metal trial: farthest pin %.2f um from the centre, setup slack %.1f ps at the driver" $farthest $slack_before]

# Negative variant: the fill cell nearest the cluster centre moves by one site, a change that
# only the frozen check of base layers sees.
if {[info exists ::env(METAL_TRIAL_MOVE)] && $::env(METAL_TRIAL_MOVE)} {
    set nearest {}
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set gap [distance [centre $inst] [dict get $clusters $cluster]]
        if {![llength $nearest] || $gap < [lindex $nearest 1]} {
            set nearest [list $inst $gap]
        }
    }
    set fill [lindex $nearest 0]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$fill getLocation] x y
    $fill setLocation [expr {$x + $site_width}] $y
    puts "metal trial: fill cell [$fill getName] ([[$fill getMaster] getName]) moved east by one site"
}

# splice driver -> inv0 -> inv1 -> loads
set inner [odb::dbNet_create $block ${cluster}_splice0]
set outer [odb::dbNet_create $block ${cluster}_splice1]
[$inv0 findITerm A] disconnect
[$inv0 findITerm A] connect $net
[$inv0 findITerm Y] connect $inner
[$inv1 findITerm A] disconnect
[$inv1 findITerm A] connect $inner
[$inv1 findITerm Y] connect $outer
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $outer
}
set touched [list $net $tie $inner $outer]
foreach touched_net $touched {
    if {[$touched_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched_net getWire]
    }
}

# window around the pins of the touched nets
set xs {}
set ys {}
foreach touched_net $touched {
    foreach iterm [$touched_net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {round($window_margin * $dbu)}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "metal trial: window [lmap value $window { format %.2f [expr {$value / double($dbu)}] }] um"

# Every other net is made special, so that the routers leave it alone. Inside the window its
# shapes are copied as special wires, because the detailed router sees a special net only by
# those. Both are taken back before the layout is written.
proc overlaps {box window} {
    lassign $window x0 y0 x1 y1
    expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
}

set held {}
set copied {}
set shapes 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach other [$block getNets] {
    if {[$other isSpecial] || $other in $touched} {
        continue
    }
    $other setSpecial
    lappend held $other
    set wire [$other getWire]
    if {$wire eq "NULL" || ![overlaps [$wire getBBox] $window]} {
        continue
    }
    set special [odb::dbSWire_create $other ROUTED]
    lappend copied $other
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
}
puts "metal trial: [llength $held] nets held, [llength $copied] of them copied into the window as $shapes special shapes"

# route the touched nets alone
# The router's own report counts the copied shapes against each other, so the layout is checked
# again once they are gone.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
global_route -allow_congestion
detailed_route -output_drc $trial_dir/route_drc.rpt -or_seed $seed \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# held nets back to their own wires
foreach other $copied {
    foreach special [$other getSWires] {
        odb::dbSWire_destroy $special
    }
}
foreach other $held {
    $other clearSpecial
}

# The window held only the copied wires, so a routed wire outside it may cross a wire that the
# router never saw.
set inner_window [list [expr {[lindex $window 0] + round($route_margin * $dbu)}] [expr {[lindex $window 1] + round($route_margin * $dbu)}] \
    [expr {[lindex $window 2] - round($route_margin * $dbu)}] [expr {[lindex $window 3] - round($route_margin * $dbu)}]]
set faults 0
foreach touched_net $touched {
    set wire [$touched_net getWire]
    if {$wire eq "NULL"} {
        puts "metal trial: [$touched_net getName] is not routed"
        incr faults
        continue
    }
    set box [$wire getBBox]
    set inside [expr {[$box xMin] >= [lindex $inner_window 0] && [$box yMin] >= [lindex $inner_window 1]
        && [$box xMax] <= [lindex $inner_window 2] && [$box yMax] <= [lindex $inner_window 3]}]
    puts [format "metal trial: %s routed, %.2f um of wire, %s the window" [$touched_net getName] \
        [expr {[$wire getLength] / double($dbu)}] [expr {$inside ? "inside" : "outside"}]]
    if {!$inside} {
        incr faults
    }
}

set wiring_after [check_wiring]
detailed_route -check_only -output_drc $trial_dir/${stage}_drc.rpt
lassign [violations $trial_dir/${stage}_drc.rpt] drc_after drc_nets
puts "metal trial: wiring faults $wiring_before before, $wiring_after after"
puts "metal trial: rule violations $drc_before before, $drc_after after"
foreach touched_net $touched {
    if {[dict exists $drc_nets [$touched_net getName]]} {
        puts "metal trial: [dict get $drc_nets [$touched_net getName]] violations on [$touched_net getName]"
        incr faults
    }
}
if {$drc_after > $drc_before || $wiring_after > $wiring_before} {
    incr faults
}

write_def $trial_dir/$stage.def
write_verilog $trial_dir/$stage.v

# the spliced path on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set slack_after [get_property [get_pins [pin_name $driver]] slack_max]
puts [format "metal trial: setup slack at the driver %.1f ps before, %.1f ps after" $slack_before $slack_after]
foreach iterm $loads {
    puts [format "metal trial: setup slack at %s %.1f ps" [pin_name $iterm] [get_property [get_pins [pin_name $iterm]] slack_max]]
}
report_worst_slack -max -digits 1

if {$faults} {
    error "metal trial: $faults faults"
}
