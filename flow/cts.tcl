source flow/settings.tcl

load_design $flow_dir/3_place.odb func
# the delay cells, barred among the small xp cells, are free for hold repair
unset_dont_use $hold_cells
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# memories off the tree
# The tree builder would give the memories a tree of their own, clocked well
# before the flops. Their clock pins are taken off here and joined to the
# register tree once it is built.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
        [$inst findITerm clk] disconnect
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_slew -no_inverters

# memories on the register tree
# Each memory gets a buffer of its own, driven by the net that feeds the leaf
# buffer nearest to it, so that it is clocked at the depth of its flops. Only
# leaves of the free-running tree count, never those behind a clock gate.
proc ungated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set input [$inst findITerm A]
        if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                if {[ungated [$input getNet]]} {
                    lappend leaves [list $inst [$input getNet]]
                }
                break
            }
        }
    }
    return $leaves
}
set leaves [leaf_buffers]
set dbu [$block getDefUnits]
foreach inst $memories {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        set box [[lindex $leaf 0] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [lindex $leaf 1]
        }
    }
    $pin connect $nearest
    insert_buffer -buffer_cell $clock_memory_buffer -load_pins [get_pins "[$inst getName]/clk"] \
        -buffer_name memory_clock -net_name memory_clock \
        -location [list [expr {($x / double($dbu)) - 4}] [expr {$y / double($dbu)}]]
}
detailed_placement

# timing behind the tree
# The constraints are read again now that the tree is built, so that the
# port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design_after_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_latency -digits 1
puts [format "mean register clock arrival %.1f" [mean_clock_arrival clk slow]]
foreach inst $memories {
    report_arrival -scene slow -digits 1 [get_pins "[$inst getName]/clk"]
}
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/4_cts.odb
