# spare cells for metal-only changes
# Sourced by the placement stage after global placement and before the scan
# chains are stitched, so that the spare flops join the chains.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# macros and their halos
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc is_free {x y} {
    global blocked core_box spare_edge
    lassign $core_box x0 y0 x1 y1
    if {$x < $x0 + $spare_edge || $x > $x1 - $spare_edge || $y < $y0 + $spare_edge || $y > $y1 - $spare_edge} {
        return 0
    }
    foreach box $blocked {
        if {[in_box $x $y $box]} {
            return 0
        }
    }
    return 1
}

# the nearest free point, just outside the edges of the boxes that hold it
proc nearest_free {x y} {
    global blocked spare_edge
    if {[is_free $x $y]} {
        return [list $x $y]
    }
    set best {}
    set best_distance 1e30
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        foreach {cx cy} [list [expr {$x0 - $spare_edge}] $y [expr {$x1 + $spare_edge}] $y \
                $x [expr {$y0 - $spare_edge}] $x [expr {$y1 + $spare_edge}]] {
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $best_distance && [is_free $cx $cy]} {
                set best [list $cx $cy]
                set best_distance $distance
            }
        }
    }
    return $best
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

set centres {}
proc distance_to_centres {x y} {
    global centres
    set best 1e30
    foreach centre $centres {
        lassign $centre cx cy
        set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
    }
    return $best
}

set spare_edge [expr {round(3.0 * $dbu)}]
set spare_separation [expr {$spare_reach * $dbu}]
set spare_origins {}
set names {}

proc add_centre {x y why} {
    global centres spare_origins names dbu
    set name [format "spare_%d_%d" [expr {int($y / (15.0 * $dbu))}] [expr {int($x / (15.0 * $dbu))}]]
    if {[dict exists $names $name]} {
        return 0
    }
    dict set names $name 1
    lappend centres [list $x $y $name]
    dict incr spare_origins $why
    return 1
}

# window band along the north edge
set band {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $spare_band_macro} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend band [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set band [lsort -integer -index 0 $band]
set band_bottom [tcl::mathfunc::min {*}[lmap box $band { lindex $box 1 }]]

# grid below the band
# The width and the height below the band are each cut into the fewest equal
# steps of at most the pitch, with a centre in the middle of each step.
lassign $core_box x0 y0 x1 y1
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
set rows [expr {int(ceil(($band_bottom - $y0) / $pitch))}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {round($y0 + ($row + 0.5) * ($band_bottom - $y0) / $rows)}]
        set free [nearest_free $x $y]
        if {[llength $free]} {
            add_centre {*}$free [expr {$free eq [list $x $y] ? "grid" : "moved"}]
        }
    }
}

# pin channels of the band that hold registers
# A channel of width w takes ceil(h / (2 sqrt(limit^2 - (w/2)^2))) centres up
# its middle, so that a register at its edge stays within the limit.
set edges [list [list $x0 $x0]]
foreach box $band {
    lappend edges [list [lindex $box 0] [lindex $box 2]]
}
lappend edges [list $x1 $x1]
set height [expr {$y1 - $band_bottom}]
set limit [expr {$spare_limit * $dbu}]
for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges $index-1 1]
    set right [lindex $edges $index 0]
    set width [expr {$right - $left}]
    if {$width <= 0} {
        continue
    }
    set held 0
    foreach register $registers {
        lassign $register x y
        if {$x > $left && $x < $right && $y > $band_bottom} {
            set held 1
            break
        }
    }
    if {!$held} {
        continue
    }
    set count [expr {int(ceil($height / (2.0 * sqrt($limit ** 2 - ($width / 2.0) ** 2))))}]
    for {set step 0} {$step < $count} {incr step} {
        set free [nearest_free [expr {($left + $right) / 2}] [expr {round($band_bottom + ($step + 0.5) * $height / $count)}]]
        if {[llength $free]} {
            add_centre {*}$free channel
        }
    }
}

# gaps that the distance check finds
# A cluster goes on the free point nearest the register furthest from any
# cluster until every register is within reach. The reach is kept a few um
# under the limit for the moves of legalization and repair. Global placement
# can leave a register over a macro's halo, hence the free point.
# the register furthest from any cluster, leaving out those given, and its distance
proc furthest_register {registers skipped} {
    set worst 0
    set worst_register {}
    foreach register $registers {
        set distance [distance_to_centres {*}$register]
        if {$distance > $worst && $register ni $skipped} {
            set worst $distance
            set worst_register $register
        }
    }
    list $worst_register $worst
}

set unreached {}
while 1 {
    lassign [furthest_register $registers $unreached] worst_register worst
    if {$worst <= $spare_separation} {
        break
    }
    set free [nearest_free {*}$worst_register]
    if {![llength $free] || ![add_centre {*}$free gap]} {
        lappend unreached $worst_register
    }
}
if {[llength $unreached]} {
    puts "spares: [llength $unreached] registers out of reach of a free point for a cluster"
}

# the plan's count
# A placement that needs fewer clusters for the reach gets the rest where a
# register lies furthest from one, so that every layout carries the same
# spares for a metal change.
set filled {}
while {[llength $centres] < $spare_clusters} {
    set worst_register [lindex [furthest_register $registers $filled] 0]
    if {![llength $worst_register]} {
        break
    }
    lappend filled $worst_register
    set free [nearest_free {*}$worst_register]
    if {[llength $free]} {
        add_centre {*}$free count
    }
}
if {[llength $centres] != $spare_clusters} {
    puts "spares: [llength $centres] clusters, the plan has $spare_clusters"
}

# cells of a cluster
# The spare gate's enable is tied high, so that the spare flops load their
# tied-low data in every cycle of mode func. Behind a closed gate they would
# hold their power-up state and leave the scan input after them unconstrained.
set spare_kinds {
    inv INVx1 4 buf BUFx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 and2 AND2x2 1 or2 OR2x2 1
    nand3 NAND3x1 1 nor3 NOR3x1 1 aoi21 AOI21x1 1 oai21 OAI21x1 1 aoi22 AOI22x1 1 oai22 OAI22x1 1
    xor2 XOR2x1 1 xnor2 XNOR2x1 1 icg ICGx1 1 flop SDFHx1 2 tie TIELOx1 1 high TIEHIx1 1
}
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/spares.txt w]
set spare_cells 0
foreach centre [lsort -index 1 -integer [lsort -index 0 -integer $centres]] {
    lassign $centre cx cy cluster
    puts $report [format "cluster %s %.3f %.3f" $cluster [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]

    set low [odb::dbNet_create $block ${cluster}_low]
    set high [odb::dbNet_create $block ${cluster}_high]
    set gated [odb::dbNet_create $block ${cluster}_clock]
    set cells {}
    foreach {kind cell count} $spare_kinds {
        for {set n 0} {$n < $count} {incr n} {
            set master [$db findMaster ${cell}_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $master ${cluster}_$kind$n]
            puts $report "cell [$inst getName] [$master getName] $cluster"
            lappend cells $inst
            incr spare_cells
            foreach term [$inst getITerms] {
                set pin [[$term getMTerm] getName]
                if {[$term getSigType] in {POWER GROUND}} {
                    continue
                }
                switch -- $kind/$pin {
                    tie/L { $term connect $low }
                    high/H { $term connect $high }
                    icg/ENA { $term connect $high }
                    icg/CLK { $term connect $clock_net }
                    icg/SE - flop/SE { $term connect $scan_enable_net }
                    icg/GCLK { $term connect $gated }
                    flop/CLK { $term connect $gated }
                    flop/SI - flop/QN { }
                    default {
                        if {[$term isInputSignal]} {
                            $term connect $low
                        }
                    }
                }
            }
            if {$kind ni {icg flop}} {
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # four short rows around the centre, legalized with the rest
    set per_row [expr {([llength $cells] + 3) / 4}]
    for {set row 0} {$row < 4} {incr row} {
        set slice [lrange $cells [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        set width 0
        foreach inst $slice {
            incr width [[$inst getMaster] getWidth]
        }
        set x [expr {$cx - $width / 2}]
        set y [expr {$cy + ($row - 2) * $row_height}]
        foreach inst $slice {
            $inst setLocation [expr {$x - $x % $site_width}] [expr {$y - $y % $row_height}]
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
    }
}
close $report

# supplies of the new cells, which come after the grid's own connection
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set worst 0
foreach register $registers {
    set worst [expr {max($worst, [distance_to_centres {*}$register])}]
}
puts [format "spares: %d clusters (%s), %d cells, furthest register %.1f um from a cluster" \
    [llength $centres] [join [lmap {origin count} $spare_origins { string cat "$count $origin" }] ", "] \
    $spare_cells [expr {$worst / double($dbu)}]]
