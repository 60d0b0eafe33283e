source flow/settings.tcl

load_design $flow_dir/3_place.odb func
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/memory_clocks.tcl

# memory gates off the tree
# Each memory is clocked through a gate of its own. The gate is taken off the
# clock here, or the tree builder would give it a tree of its own and clock
# the memory well before the flops, and it joins the register tree once that
# is built. It stands beside the memory's clock pin, where its buffer goes.
set memories [memory_gates $block]
set clock_roots {}
foreach {memory gate} $memories {
    set clock_pin [$gate findITerm CLK]
    dict set clock_roots [$gate getName] [$clock_pin getNet]
    $clock_pin disconnect

    lassign [[$memory findITerm clk] getAvgXY] found x y
    set box [$memory getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    $gate setLocation [expr {$x + $side * round(($macro_halo + 3.0) * $dbu)}] $y
    $gate setPlacementStatus PLACED
}

# other gates at their sinks
proc centre {terms} {
    set x 0
    set y 0
    foreach term $terms {
        lassign [$term getAvgXY] found term_x term_y
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
    }
    list [expr {round($x / [llength $terms])}] [expr {round($y / [llength $terms])}]
}
set moved {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [dict exists $clock_roots [$inst getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set sinks [clock_loads [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
        continue
    }
    lassign [centre $sinks] x y
    lassign [[$inst findITerm GCLK] getAvgXY] found old_x old_y
    lappend moved [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts [format "clock gates moved to their sinks: %d, mean %.1f um, most %.1f um" \
    [llength $moved] [expr {[tcl::mathop::+ 0 {*}$moved] / max(1, [llength $moved])}] [tcl::mathfunc::max 0 {*}$moved]]
detailed_placement
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_slew -sink_clustering_size $clock_cluster_size -no_inverters

# spare clock gates and flops keep their cells
# They stay free until the tree is built, which must reach them, and are held
# from here on, so that no repair resizes them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        set planned [expr {[string match *_icg* [$inst getName]] ? "ICGx1_ASAP7_75t_R" : "SDFHx1_ASAP7_75t_R"}]
        if {[[$inst getMaster] getName] ne $planned} {
            $inst swapMaster [[ord::get_db] findMaster $planned]
        }
        $inst setDoNotTouch 1
    }
}

# memory gates on the register tree
# A gate joins the leaf net nearest to it, or a net further up that leaf's
# branch, whichever brings the memory clock nearest the mean arrival at the
# flops. Gate and buffer take the place of about two levels of the tree. Only the tree
# under the gate's own clock net counts, so a gate that stood behind another
# gate stays behind it.
proc tree_nets {root} {
    set parents [dict create $root ""]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal] || ![is_buffer $inst]} {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && ![dict exists $parents $next]} {
                dict set parents $next $net
                lappend queue $next
            }
        }
    }
    return $parents
}

proc drives_flops {net} {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] && [[$term getMTerm] getName] eq "CLK"
            && ![is_buffer $inst] && ![is_clock_gate $inst]} {
            return 1
        }
    }
    return 0
}

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]

# port registers' spread about their mean arrival
# A memory gate joined high up the tree loads a net with the long wire to its
# memory, which clocked every register below that net up to 45 ps late, port
# registers among them. The chip's tree is built to their mean arrival, so a
# net is taken only where the port registers stay within the limit.
set port_registers {}
foreach pin [concat \
        [get_fanout -from [get_ports -filter "direction == input" {cb_* rf_* rq_* res_*}] -endpoints_only] \
        [get_fanin -to [get_ports -filter "direction == output" {cb_* rf_* rq_* res_*}] -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match *DF* [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $cell]/CLK 1
    }
}
set port_registers [get_pins [dict keys $port_registers]]
proc port_skew {} {
    set arrivals [lmap pin $::port_registers { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - $mean)} }]
}
puts [format "port registers: %d, %.1f ps from their mean at most" [llength $port_registers] [port_skew]]

proc tap_on {tap net} {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
    }
}

set choices {}
foreach {memory gate} $memories {
    set root [dict get $clock_roots [$gate getName]]
    set parents [tree_nets $root]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set nearest ""
    set best 1e30
    dict for {net parent} $parents {
        if {![drives_flops $net]} {
            continue
        }
        lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the tree of [$root getName] for [$gate getName]"
    }

    set memory_pin "[$memory getName]/clk"
    lassign [[$memory findITerm clk] getAvgXY] found pin_x pin_y
    set box [$memory getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    insert_buffer -buffer_cell $clock_memory_buffer -load_pins [get_pins $memory_pin] \
        -buffer_name memory_clock -net_name memory_clock \
        -location [list [expr {$pin_x / double($dbu) + $side * ($macro_halo + 1.0)}] [expr {$pin_y / double($dbu)}]]

    # The gate is fed by a buffer at the driver of the net that it joins, so
    # that the tree net sees one pin and the long wire to the memory hangs
    # below that buffer.
    [$gate findITerm CLK] connect $nearest
    insert_buffer -buffer_cell $clock_tap_buffer -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name memory_tap -net_name memory_tap
    set tap [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]

    set level 0
    set net $nearest
    set chosen ""
    while {$net ne ""} {
        tap_on $tap $net
        estimate_parasitics -placement
        set gap [expr {[clock_arrival $memory_pin] - $register_mean - $clock_memory_offset}]
        set skew [port_skew]
        puts [format "%s on %s (%d up from the leaf): %+.1f ps from the aim, port registers %.1f ps" \
            [$memory getName] [$net getName] $level $gap $skew]
        set fits [expr {$skew <= $clock_port_skew}]
        if {$chosen eq "" || ($fits && (!$chosen_fits || abs($gap) < abs($chosen_gap)))
                || (!$fits && !$chosen_fits && $skew < $chosen_skew)} {
            set chosen $level
            set chosen_net $net
            set chosen_gap $gap
            set chosen_skew $skew
            set chosen_fits $fits
        }
        if {$gap < 0} {
            break
        }
        set net [dict get $parents $net]
        incr level
    }
    tap_on $tap $chosen_net
    dict set choices [$memory getName] [list $chosen [$chosen_net getName] [expr {$best / double($dbu)}]]
}
detailed_placement
memory_gates $block
estimate_parasitics -placement
puts [format "port registers with the memory gates joined: %.1f ps from their mean at most" [port_skew]]

# timing behind the tree
# The constraints are read again with the memories on the tree, so that the
# port budgets count from the mean arrival at the registers.
read_constraints func
estimate_parasitics -placement

# Hold is left to the routed design, where the wires are known. A repair
# here pads on placement estimates, and no later stage takes that back.
repair_timing -setup -setup_margin $setup_margin
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_latency -digits 1
report_memory_clocks $memories $choices
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

memory_gates $block
write_db $flow_dir/4_cts.odb
