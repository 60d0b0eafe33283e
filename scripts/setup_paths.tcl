source flow/settings.tcl

# The worst setup paths of a routed layout at the slow corner, one per endpoint,
# split into clock skew, hold cells, wire and logic, with the logic levels and
# the cell kinds along each path.
#   SETUP_DB, SETUP_SPEF   the layout and its extracted parasitics
#   SETUP_SDC              the functional constraints, read as sign-off reads
#                          them; unset, the flow's own (read_constraints func)
#   SETUP_REPORT           the report to write
#   SETUP_COUNT            paths, 50 unless set
set count [expr {[info exists ::env(SETUP_COUNT)] ? $::env(SETUP_COUNT) : 50}]
set report $::env(SETUP_REPORT)

# The flow's view is the session of its stages: both corners loaded, each
# with the parasitics, and the constraints read after them with scan_en free.
# Sign-off's view is one corner with the constraints as they stand.
set_thread_count $threads
set ::clock_tree_built 1
if {[info exists ::env(SETUP_SDC)]} {
    set view $::env(SETUP_SDC)
    load_libraries slow
    read_db $::env(SETUP_DB)
    source $platform_dir/setRC.tcl
    read_spef $::env(SETUP_SPEF)
    read_sdc $view
} else {
    set view "flow ($func_sdc, scan_en free)"
    load_libraries {slow fast}
    read_db $::env(SETUP_DB)
    source $platform_dir/setRC.tcl
    read_extracted $::env(SETUP_SPEF)
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc cell_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_cells -of_objects $pin
}

# a path's clock pin arrival at launch, or the launch clock's network delay for a port
proc launch_arrival {end} {
    set start [$end startpoint]
    if {![get_property $start is_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
            if {[get_property $pin is_register_clock]} {
                return [expr {[get_property $pin arrival_max_rise] * 1e-12}]
            }
        }
    }
    with_output_to_variable text [list report_checks -from $start -to [$end pin] -path_delay max -digits 4]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \((?:propagated|ideal)\)} $text -> delay]} {
        error "no launch clock delay for [get_full_name $start]"
    }
    return [expr {$delay * 1e-12}]
}

set out [open $report w]
puts $out "# worst setup paths at SS, one per endpoint"
puts $out "# layout [file tail $::env(SETUP_DB)], parasitics [file tail $::env(SETUP_SPEF)], constraints $view"
with_output_to_variable worst {report_worst_slack -max -digits 1}
with_output_to_variable tns {report_tns -max -digits 1}
puts $out "# [string trim $worst], [string trim $tns]"
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $out "# endpoints under 0 ps: $failing"
puts $out [join {slack skew hold_cells hold wire logic input levels start_kind svt_mix cells endpoint startpoint} "\t"]

set kinds [dict create]
set vts [dict create]
set sums [dict create slack 0 skew 0 holds 0 hold 0 wire 0 logic 0 levels 0]
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set hold 0.0
    set holds 0
    set wire 0.0
    set logic 0.0
    set levels 0
    set cells {}
    set mix [dict create R 0 L 0 SL 0]
    set previous ""
    set points [$end points]
    foreach point $points {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set delay [expr {$arrival - $previous_arrival}]
            set cell [cell_of $pin]
            set previous_cell [cell_of $previous_pin]
            if {$cell eq "" || $previous_cell eq "" || [get_full_name $cell] ne [get_full_name $previous_cell]} {
                set wire [expr {$wire + $delay}]
            } else {
                set master [get_property $cell ref_name]
                if {[string match HB* $master]} {
                    set hold [expr {$hold + $delay}]
                    incr holds
                } else {
                    set logic [expr {$logic + $delay}]
                    incr levels
                    regexp {^([A-Za-z0-9]+?)(x[0-9p]+[f]?)?_ASAP7_75t_(R|L|SL)$} $master -> kind size vt
                    if {[info exists vt]} {
                        dict incr mix $vt
                        dict incr vts $vt
                        unset vt
                    }
                    lappend cells $master
                    regsub {x[0-9p]+f?_ASAP7_75t_.*$} $master {} family
                    dict incr kinds $family
                }
            }
        }
        set previous [list $pin $arrival]
    }
    set start [$end startpoint]
    set launch [launch_arrival $end]
    # the launch register's clock to output counts as logic, a port's delay as input
    set first [expr {[[lindex $points 0] arrival] - $launch}]
    set input 0.0
    if {[get_property $start is_port]} {
        set input $first
    } else {
        set logic [expr {$logic + $first}]
        incr levels
    }
    set skew [expr {[$end target_clk_delay] - $launch + abs([$end check_crpr])}]
    set start_kind [expr {[get_property $start is_port] ? "port" : [get_property [get_cells -of_objects $start] ref_name]}]
    puts $out [join [list [ps [$end slack]] [ps $skew] $holds [ps $hold] [ps $wire] [ps $logic] [ps $input] $levels $start_kind \
        "R[dict get $mix R]/L[dict get $mix L]/SL[dict get $mix SL]" [join $cells ,] \
        [get_full_name [$end pin]] [get_full_name $start]] "\t"]
    foreach {key value} [list slack [$end slack] skew $skew holds $holds hold $hold wire $wire logic $logic levels $levels] {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
}
set paths [llength $ends]
if {$paths == 0} {
    error "no setup paths"
}
puts $out [format "# mean of %d: slack %.1f ps, skew %.1f ps, %.2f hold cells (%.1f ps), wire %.1f ps, logic %.1f ps in %.1f levels" \
    $paths [expr {[dict get $sums slack] * 1e12 / $paths}] [expr {[dict get $sums skew] * 1e12 / $paths}] \
    [expr {double([dict get $sums holds]) / $paths}] [expr {[dict get $sums hold] * 1e12 / $paths}] \
    [expr {[dict get $sums wire] * 1e12 / $paths}] [expr {[dict get $sums logic] * 1e12 / $paths}] \
    [expr {double([dict get $sums levels]) / $paths}]]
set total [tcl::mathop::+ 0 {*}[dict values $vts]]
puts $out "# threshold of the cells along them: [join [lmap {vt n} $vts { format {%s %d (%.0f%%)} $vt $n [expr {100.0 * $n / max($total, 1)}] }] {, }]"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $kinds]
puts $out "# cell kinds along them: [join [lmap {kind n} [lrange $ranked 0 23] { string cat $kind " " $n }] {, }]"
close $out
puts "setup paths: $paths written to $report"

# every endpoint under SETUP_UNDER ps, with its slack, to compare with sign-off's
if {[info exists ::env(SETUP_ENDPOINTS)]} {
    set under [expr {[info exists ::env(SETUP_UNDER)] ? $::env(SETUP_UNDER) : 60}]
    set file [open $::env(SETUP_ENDPOINTS) w]
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $under]
    foreach end $ends {
        puts $file [format "%.3f\t%s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
    }
    close $file
    puts "setup endpoints under $under ps: [llength $ends] written to $::env(SETUP_ENDPOINTS)"
}
