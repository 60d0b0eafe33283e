source flow/settings.tcl
source flow/memory_clocks.tcl

# Power recovery on the routed design, before the one hold repair
# The layout is closed at 625 ps and runs at 673 ps too on the same cells, so
# threshold voltage is taken back down wherever setup at 625 ps keeps the
# stage's aim, 8 ps over the flow's setup guard (power_setup_margin). It runs
# before the hold repair, so that the hold
# repair, its recovery and the ECO time hold on the final cells. The clock
# network (tree buffers and inverters, clock gates, the memory gates' taps)
# and the spare cells are held as they stand: a faster or slower clock cell
# would move capture clocks and the port registers' skew under a finished
# hold repair, and a spare is kept for a metal change.
load_routed 5_route

set block [ord::get_db_block]
open_report $flow_dir/reports/power.txt

# each held cell with its master and place, to show that none changed
proc held_state {insts} {
    lmap inst $insts { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }
}

# cells by threshold voltage, the macros and the physical cells left out
proc threshold_counts {} {
    set counts [dict create RVT 0 LVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        switch -regexp -- [$master getName] {
            {_SL$} { dict incr counts SLVT }
            {_L$} { dict incr counts LVT }
            {_R$} { dict incr counts RVT }
        }
    }
    return $counts
}

proc state {label} {
    set counts [threshold_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    with_output_to_variable power {report_power -corner slow -digits 4}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage all]} {
        error "no total in the power report"
    }
    note [format "%s: setup %.1f ps at SS (flow), %d cells: SLVT %d (%.1f%%), LVT %d, RVT %d; flow power at SS %.3f mW (leakage %.3f mW), default activity" \
        $label [worst_slack -max] $total [dict get $counts SLVT] \
        [expr {100.0 * [dict get $counts SLVT] / $total}] [dict get $counts LVT] [dict get $counts RVT] \
        [expr {$all * 1e3}] [expr {$leakage * 1e3}]]
}

state before

set held [lmap cell [lindex [clock_network [$block findNet clk]] 0] { lindex $cell 0 }]
set clock_count [llength $held]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend held $inst
    }
}
note "held: $clock_count clock network cells and [expr {[llength $held] - $clock_count}] spare cells"
set before [held_state $held]
foreach inst $held {
    $inst setDoNotTouch 1
}

# threshold voltage taken back by slack
# The tool's own power recovery (tools/README.rst) changed no cell on this
# design, so the stage swaps cells itself. A cell goes to its next slower
# twin (SLVT to LVT, LVT to RVT), which has the same footprint and pins, so
# the routes stand. Registers keep theirs, since their clock pins load the
# tree.
# the worst setup slack at SS of the paths through a cell and of the nets that
# feed it, since a slower twin's input load slows its drivers too
proc cell_slack {inst} {
    set worst 1e30
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$term isOutputSignal]} {
            set pins [list $term]
        } else {
            set pins [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
        }
        foreach pin $pins {
            set slack [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc slower_twin {master} {
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        return ""
    }
    set twin [expr {$vt eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
    expr {[[ord::get_db] findMaster $twin] eq "NULL" ? "" : $twin}
}

set held_names [dict create]
foreach inst $held {
    dict set held_names [$inst getName] 1
}
# Cells are taken one at a time, the most slack first, and each is kept on
# its slower twin only if the paths through it and through the cells that
# feed it keep the aim once timed again; the timer updates only the cone
# that the swap touched. Two passes, so a cell can go two steps.
set swapped_total 0
set swapped {}
for {set pass 1} {$pass <= $power_passes} {incr pass} {
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [dict exists $held_names [$inst getName]]} {
            continue
        }
        set twin [slower_twin [$master getName]]
        if {$twin eq ""} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack >= $power_setup_margin + $power_least_slack} {
            lappend candidates [list $slack [$inst getName] [$master getName] $twin]
        }
    }
    set kept 0
    set tried 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name old twin
        incr tried
        replace_cell $name $twin
        if {[cell_slack [$block findInst $name]] < $power_setup_margin} {
            replace_cell $name $old
        } else {
            incr kept
            lappend swapped [list $name $old]
        }
    }
    incr swapped_total $kept
    note [format "pass %d: %d cells tried, %d kept on a slower threshold, setup %.1f ps" \
        $pass $tried $kept [worst_slack -max]]
}
# A path that runs past a kept cell's cone can still end under the aim once
# all are in; the kept cells on such paths are swapped back.
set back 0
while {[worst_slack -max] < $power_setup_margin} {
    set again {}
    foreach cell $swapped {
        lassign $cell name old
        if {[cell_slack [$block findInst $name]] < $power_setup_margin} {
            replace_cell $name $old
            incr back
        } else {
            lappend again $cell
        }
    }
    if {[llength $again] == [llength $swapped]} {
        break
    }
    set swapped $again
}
note [format "cells moved to a slower threshold: %d, %d of them swapped back at the end, setup %.1f ps" \
    [expr {$swapped_total - $back}] $back [worst_slack -max]]

foreach inst $held {
    $inst setDoNotTouch 0
}
set changed 0
foreach old $before new [held_state $held] {
    if {$old ne $new} {
        note "changed: $old -> $new"
        incr changed
    }
}
if {$changed} {
    error "power recovery changed $changed held cells"
}

# the routes stand, since each twin has the same footprint and pins
write_db $flow_dir/5_power.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_power.spef
read_extracted $flow_dir/5_power.spef
state after
close $::report

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
