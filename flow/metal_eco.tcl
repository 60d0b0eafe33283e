source flow/settings.tcl

set base $flow_dir/7_eco
set stage 8_metal
set report_dir $flow_dir/reports
file mkdir $report_dir

# release 2.0's final layout and no other
set handle [open flow/base.sha256]
while {[gets $handle line] >= 0} {
    lassign $line digest name
    set released($name) $digest
}
close $handle
foreach name {7_eco.def 7_eco.spef} {
    set digest [lindex [exec sha256sum $flow_dir/$name] 0]
    if {$digest ne $released($name)} {
        error "metal stage: $flow_dir/$name is not release 2.0's (sha256 $digest)"
    }
}

set_thread_count $threads
load_libraries slow
read_def $base.def
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
read_spef $base.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# routing layers that a net's wire uses, by name, vias counted at their upper layer
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                dict incr layers [[$via getTopLayer] getName]
            } else {
                dict incr layers [[$shape getTechLayer] getName]
            }
        }
    }
    return $layers
}

# A net that is routed again loses its wire, and the new one is held to the change's layers, so
# every touched net of the base must lie on them already.
set top_change_layer M4
set top_level [[[ord::get_db_tech] findLayer $top_change_layer] getRoutingLevel]
proc below_top {net} {
    dict for {name count} [wire_layers $net] {
        if {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $::top_level} {
            return 0
        }
    }
    return 1
}

# the register whose reset value changes, and the reset branch that its data gate takes
set register_name {u_stream.u_decoder.shadow_configuration[4]$_DFF_P_}
set reset_register_name {u_stream.u_reset.reset_stream$_DFF_P_}
set register [$block findInst $register_name]
if {$register eq "NULL"} {
    error "metal stage: no register $register_name"
}
set data_pin [$register findITerm D]
set old_data [$data_pin getNet]
set data_gate [[$old_data getFirstOutput] getInst]
puts "metal stage: $register_name D on [$old_data getName], driven by [$data_gate getName] ([[$data_gate getMaster] getName])"

# Each input of the data gate is traced back through buffers and inverters. The one that reaches
# the stream reset register is the reset tap, and its polarity counts the inverters and the
# register's inverted output.
proc reset_polarity {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $::reset_register_name} {
            if {[[$driver getMTerm] getName] eq "QN"} {
                incr inversions
            }
            return [expr {$inversions % 2 ? "low" : "high"}]
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set taps {}
foreach iterm [$data_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set polarity [reset_polarity [$iterm getNet]]
    if {$polarity ne ""} {
        lappend taps [$iterm getNet] $polarity
    }
}
if {[llength $taps] != 2 || [lindex $taps 1] ne "low"} {
    error "metal stage: [$data_gate getName] takes no single active-low copy of the stream reset ($taps)"
}
set tap [lindex $taps 0]
puts "metal stage: reset tap [$tap getName], active low, [expr {[llength [$tap getITerms]] - 1}] loads, layers [wire_layers $tap]"
puts "metal stage: old data net [$old_data getName], layers [wire_layers $old_data]"
foreach net [list $old_data $tap] {
    if {![below_top $net]} {
        error "metal stage: [$net getName] has wires above $top_change_layer, and a route held to the lower layers would lose them"
    }
}

# The data gate gives field and not reset, so the new data input is that or reset: an inverter
# on the old data net and a NAND2 with the active-low tap, both from one spare cluster.
proc free_spare {cluster kind} {
    foreach inst [$::block getInsts] {
        if {![string match ${cluster}_${kind}* [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                set free [expr {$free && $net eq "NULL"}]
            } else {
                set free [expr {$free && $net ne "NULL" && [$net getName] eq "${cluster}_low"}]
            }
        }
        if {$free} {
            return $inst
        }
    }
    return NULL
}

set members {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
    }
}
set register_place [centre $register]
set ranked {}
dict for {cluster insts} $members {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    lappend ranked [list $cluster [expr {hypot($x - [lindex $register_place 0], $y - [lindex $register_place 1])}]]
}
set chosen {}
foreach entry [lsort -real -index 1 $ranked] {
    lassign $entry cluster distance
    set tie [$block findNet ${cluster}_low]
    set inverter [free_spare $cluster inv]
    set nand [free_spare $cluster nand2]
    if {$tie eq "NULL" || $inverter eq "NULL" || $nand eq "NULL"} {
        puts [format "metal stage: %s at %.2f um has no free inverter and NAND2" $cluster $distance]
        continue
    }
    if {![below_top $tie]} {
        puts [format "metal stage: %s at %.2f um, tie net on [dict keys [wire_layers $tie]]" $cluster $distance]
        continue
    }
    set chosen [list $cluster $distance $tie $inverter $nand]
    break
}
if {![llength $chosen]} {
    error "metal stage: no cluster with a free inverter and NAND2 whose tie net lies on $top_change_layer or below"
}
lassign $chosen cluster distance tie inverter nand
puts [format "metal stage: cluster %s, %.2f um from the register, tie net %s with %d pins, layers %s" \
    $cluster $distance [$tie getName] [llength [$tie getITerms]] [wire_layers $tie]]

# slack of the touched pins before the change
set timed_pins [list [pin_name $data_pin]]
foreach iterm [$tap getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend timed_pins [pin_name $iterm]
    }
}
foreach pin $timed_pins {
    set slack_before($pin) [get_property [get_pins $pin] slack_max]
}

# the change: D = old data | reset = NAND(not old data, reset_n)
set inverted [odb::dbNet_create $block ${cluster}_eco0]
set new_data [odb::dbNet_create $block ${cluster}_eco1]
foreach iterm [list [$inverter findITerm A] [$nand findITerm A] [$nand findITerm B]] {
    $iterm disconnect
}
$data_pin disconnect
[$inverter findITerm A] connect $old_data
[$inverter findITerm Y] connect $inverted
[$nand findITerm A] connect $inverted
[$nand findITerm B] connect $tap
[$nand findITerm Y] connect $new_data
$data_pin connect $new_data

set touched [list $old_data $tap $tie $inverted $new_data]
foreach net $touched {
    set layers_before([$net getName]) [wire_layers $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set handle [open $report_dir/used_spares.txt w]
puts $handle "[$inverter getName] [[$inverter getMaster] getName] [$inverted getName]"
puts $handle "[$nand getName] [[$nand getMaster] getName] [$new_data getName]"
close $handle

# rule and wiring faults of the base, which the change must not add to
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

# window around the pins of the touched nets
set xs {}
set ys {}
foreach net $touched {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set window_margin 12.0
set margin [expr {round($window_margin * $dbu)}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "metal stage: window [lmap value $window { format %.2f [expr {$value / double($dbu)}] }] um"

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
puts "metal stage: [llength $held] nets held, [llength $copied] of them copied into the window as $shapes special shapes"

# the touched nets alone, on M2 to M4
set_routing_layers -signal $min_layer-$top_change_layer
global_route -allow_congestion
detailed_route -output_drc $report_dir/${stage}_route_drc.rpt -or_seed $seed \
    -bottom_routing_layer $min_layer -top_routing_layer $top_change_layer

foreach other $copied {
    foreach special [$other getSWires] {
        odb::dbSWire_destroy $special
    }
}
foreach other $held {
    $other clearSpecial
}

# The router saw only the copied wires, so a touched wire must stay well inside the window.
set route_margin 4.0
set inner [expr {round($route_margin * $dbu)}]
lassign $window x0 y0 x1 y1
set faults 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "metal stage: [$net getName] is not routed"
        incr faults
        continue
    }
    set box [$wire getBBox]
    set inside [expr {[$box xMin] >= $x0 + $inner && [$box yMin] >= $y0 + $inner
        && [$box xMax] <= $x1 - $inner && [$box yMax] <= $y1 - $inner}]
    set before [expr {[info exists layers_before([$net getName])] ? $layers_before([$net getName]) : "new"}]
    puts [format "metal stage: touched %s, %.2f um, layers before {%s} after {%s}, %s the window" [$net getName] \
        [expr {[$wire getLength] / double($dbu)}] $before [wire_layers $net] [expr {$inside ? "inside" : "outside"}]]
    if {!$inside || ![below_top $net]} {
        incr faults
    }
}

# rule and wiring faults against the base, which is checked in the same way
set wiring_after [check_wiring]
detailed_route -check_only -output_drc $report_dir/${stage}_drc.rpt
lassign [violations $report_dir/${stage}_drc.rpt] drc_after drc_nets
puts "metal stage: rule violations $drc_after, wiring faults $wiring_after"
foreach net $touched {
    if {[dict exists $drc_nets [$net getName]]} {
        puts "metal stage: [dict get $drc_nets [$net getName]] violations on [$net getName]"
        incr faults
    }
}
if {$drc_after > 0 || $wiring_after > 0} {
    incr faults
}

write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def
write_verilog $flow_dir/$stage.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
read_spef $flow_dir/$stage.spef

# slack of the touched pins at the slow corner, before and after
set handle [open $report_dir/${stage}_pins.txt w]
foreach pin [concat $timed_pins [list [pin_name [$inverter findITerm A]] [pin_name [$nand findITerm A]] [pin_name [$nand findITerm B]]]] {
    set after [get_property [get_pins $pin] slack_max]
    set before [expr {[info exists slack_before($pin)] ? [format %.1f $slack_before($pin)] : "new"}]
    puts [format "metal stage: setup slack %s %s ps before, %.1f ps after" $pin $before $after]
    puts $handle $pin
}
close $handle
report_worst_slack -max -digits 1
report_tns -max -digits 1

if {$faults} {
    error "metal stage: $faults faults"
}
