source flow/settings.tcl

load_routed 5_hold
unset_dont_use $hold_cells

set block [ord::get_db_block]
open_report $flow_dir/reports/recover.txt

proc finite {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e6}
}

# hold slack at the fast corner less the cell's delay there
# Taking the delay at the slower edge keeps the estimate on the safe side. The
# wire from the driver straight to the loads is not known until routed, which
# the guard allows for.
proc cell_delay {name} {
    set delay 0.0
    foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
        foreach property {delay_min_rise delay_min_fall} {
            set value [get_property $edge $property]
            if {[finite $value]} {
                set delay [expr {max($delay, $value)}]
            }
        }
    }
    return $delay
}

# Every end that the cell reaches must be timed. An end that this session
# leaves untimed, such as a spare flop, keeps its padding.
proc timed_ends {name} {
    set ends [get_fanout -from [get_pins $name/Y] -endpoints_only]
    if {![llength $ends]} {
        return {}
    }
    set names {}
    foreach end $ends {
        if {![finite [get_property $end slack_min]]} {
            return {}
        }
        lappend names [get_full_name $end]
    }
    return $names
}

proc driver_setup {name} {
    set input [[$::block findInst $name] findITerm A]
    foreach term [[$input getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            return [get_property $pin slack_max]
        }
    }
    return ""
}

set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}

proc hold_figures {label} {
    set cells [get_cells -quiet -filter {ref_name =~ HB*} *]
    note [format "%s: %d hold cells, hold %.1f ps (tns %.1f), setup %.1f ps (tns %.1f)" $label [llength $cells] \
        [worst_slack -min] [total_negative_slack -min] [worst_slack -max] [total_negative_slack -max]]
}

hold_figures "before recovery"

set removed_total 0
set resized_total 0
for {set batch 1} {$batch <= $recover_batches} {incr batch} {
    set taken {}
    set remove {}
    set resize {}
    set skipped [dict create untimed 0 setup 0 needed 0]

    foreach cell [get_cells -filter {ref_name =~ HB*} *] {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch]} {
            continue
        }
        set slack [get_property [get_pins $name/Y] slack_min]
        if {![finite $slack]} {
            dict incr skipped untimed
            continue
        }
        set delay [cell_delay $name]
        set ends [timed_ends $name]
        if {![llength $ends]} {
            dict incr skipped untimed
            continue
        }

        # one change a batch on any end, since the slack read here is that of
        # the path as it stands
        set shared 0
        foreach end $ends {
            if {[dict exists $taken $end]} {
                set shared 1
                break
            }
        }
        if {$shared} {
            continue
        }

        set master [[$inst getMaster] getName]
        set keep [expr {$hold_margin + $recover_guard}]
        if {[string match hold* $name] && $slack - $delay >= $keep} {
            set setup [driver_setup $name]
            if {![finite $setup] || $setup < $hold_setup_margin + $recover_guard} {
                dict incr skipped setup
                continue
            }
            lappend remove $name
            foreach end $ends {
                dict set taken $end 1
            }
            continue
        }

        # a smaller delay cell where the slack allows
        set size [string range $master 0 6]
        if {$size ne "HB1xp67"} {
            set next [string map [list $size [dict get $smaller $size]] $master]
            replace_cell $name $next
            set new_slack [get_property [get_pins $name/Y] slack_min]
            if {[finite $new_slack] && $new_slack >= $keep + $recover_guard} {
                lappend resize [list $name $master $next]
                foreach end $ends {
                    dict set taken $end 1
                }
                continue
            }
            replace_cell $name $master
        }
        dict incr skipped needed
    }

    note [format "batch %d: %d hold cells to remove, %d to downsize; left: %d untimed, %d on a setup-critical driver, %d needed" \
        $batch [llength $remove] [llength $resize] [dict get $skipped untimed] [dict get $skipped setup] [dict get $skipped needed]]
    if {![llength $remove] && ![llength $resize]} {
        break
    }

    # The resized cells keep their place, and the nets on their pins and those
    # joined where a cell goes are routed again.
    global_route -start_incremental
    foreach change $resize {
        set inst [$block findInst [lindex $change 0]]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    if {[llength $remove]} {
        remove_buffers [get_cells $remove]
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/reports/5_recover_drc.rpt -or_seed $seed \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer

    incr removed_total [llength $remove]
    incr resized_total [llength $resize]
    if {$batch == $recover_batches} {
        break
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/5_recover.spef
    read_extracted $flow_dir/5_recover.spef
    hold_figures "after batch $batch"
}

check_antennas
write_db $flow_dir/5_recover.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_recover.spef
read_extracted $flow_dir/5_recover.spef
hold_figures "after recovery"
note "removed $removed_total hold cells, downsized $resized_total"
close $::report

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
