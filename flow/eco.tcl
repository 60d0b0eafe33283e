source flow/settings.tcl

load_routed 6_final
# the delay cells, barred among the small xp cells, are free for hold repair
unset_dont_use $hold_cells

set block [ord::get_db_block]

# sign-off's fixes, checked against this layout before anything changes
source flow/signoff_fixes.tcl
foreach {name from to} $signoff_fixes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: sign-off fix $name: no such instance in this layout"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $from} {
        error "eco: sign-off fix $name is a $master, not a $from"
    }
}
set fixes_pending [expr {[llength $signoff_fixes] > 0}]

# misses on the extracted wires
proc misses {} {
    dict create \
        setup [expr {min(0.0, [worst_slack -max] - $::setup_guard)}] \
        hold [expr {min(0.0, [worst_slack -min] - $::hold_goal)}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]
}
proc missed {found} {
    expr {[dict get $found setup] < 0 || [dict get $found hold] < 0 || [dict get $found slew] || [dict get $found capacitance]}
}

# Hold repair pads every end well past the margin that it is given, which on
# a layout that the hold stage has padded already added over 3,000 cells for
# two ends that missed. The ends that miss here get one delay cell each in
# front of their pin instead, where their setup allows it.
proc pad_hold_misses {} {
    set padded 0
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_goal \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {[get_cells -quiet -of_objects $pin] eq ""
                || ![string is double -strict $setup] || $setup < $::hold_setup_margin + $::eco_cell_delay} {
            puts [format "eco: %s misses hold by %.1f ps and keeps %s ps of setup, left as it is" \
                $name [expr {$::hold_goal - [get_property $path slack]}] $setup]
            continue
        }
        insert_buffer -buffer_cell $::eco_hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        incr padded
    }
    puts "eco: $padded delay cells in front of hold misses"
}

# rounds of repair on the routed design
# A round runs only where the extracted timing misses, so a clean design
# leaves this stage unchanged. The placed cells are locked. Hold counts as a
# miss under its goal, and is repaired to just above it, so that only the ends
# that miss get new cells.
set round 0
set found [misses]
puts "eco round $round: $found"
while {([missed $found] || $fixes_pending) && $round < $eco_rounds} {
    incr round
    remove_fillers

    # a resized cell may move to a legal site, the other placed cells stay where they are
    set resized {}
    if {$fixes_pending} {
        foreach {name from to} $signoff_fixes {
            replace_cell $name $to
            lappend resized $name
            puts "eco: sign-off fix $name $from -> $to"
        }
        set fixes_pending 0
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }

    global_route -start_incremental
    if {[dict get $found setup] < 0} {
        repair_timing -setup -setup_margin [expr {$setup_guard + 2}] -skip_buffer_removal -skip_pin_swap
    }
    if {[dict get $found hold] < 0} {
        pad_hold_misses
    }
    if {[dict get $found slew] || [dict get $found capacitance]} {
        repair_design_after_hold
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/reports/7_eco_drc.rpt -or_seed $seed \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer

    filler_placement $fill_cells
    check_placement

    # the database is written before extraction, which drops the router's patches
    write_db $flow_dir/7_eco.odb
    write_def $flow_dir/7_eco.def
    write_verilog $flow_dir/7_eco.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/7_eco.spef
    read_extracted $flow_dir/7_eco.spef
    set found [misses]
    puts "eco round $round: $found"
}
if {[missed $found]} {
    puts "eco: misses remain after $round rounds"
}
if {$round == 0} {
    write_db $flow_dir/7_eco.odb
    write_def $flow_dir/7_eco.def
    write_verilog $flow_dir/7_eco.v
    file copy -force $flow_dir/6_final.spef $flow_dir/7_eco.spef
}

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators

# memory clocks of the final layout
source flow/memory_clocks.tcl
report_memory_clocks [memory_gates $block]
report_clock_network [$block findNet clk]
