source flow/settings.tcl
source flow/memory_clocks.tcl

# One database at one corner in one view a session. The views are the sign-off
# constraints of each mode as they stand, and the flow's own session, which
# frees scan_en (read_constraints).
set view $::env(HOLD_VIEW)
set corner $::env(HOLD_CORNER)
set report $::env(HOLD_REPORT)

set_thread_count $threads
load_libraries $corner
read_db $::env(HOLD_DB)
source $platform_dir/setRC.tcl
read_spef $::env(HOLD_SPEF)

# The constraints follow the parasitics, as in sign-off, since the port budgets
# count from the register that is nearest the mean clock arrival as they are read.
set ::clock_tree_built 1
switch $view {
    func - shift {
        read_sdc constraints/$view.sdc
    }
    flow {
        read_constraints func
    }
    default {
        error "unknown view $view"
    }
}
set block [ord::get_db_block]

set out [open $report w]
puts $out "view $view $corner [file tail $::env(HOLD_DB)] [file tail $::env(HOLD_SPEF)]"

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc pin_slack {pin key} {
    set slack [get_property $pin $key]
    if {$slack eq "INF" || abs($slack) > 1e20} {
        return INF
    }
    format %.3f $slack
}

proc master_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

# The launch arrival of a register path is that of its clock pin, early for
# hold and late for setup. A port's delay counts from a register's clock pin,
# whose arrival the timer gives as the launch clock's network delay.
proc launch_arrival {end key} {
    set start [$end startpoint]
    if {[get_property $start is_port]} {
        set min_max [expr {[string match *min* $key] ? "min" : "max"}]
        with_output_to_variable text [list report_checks -from $start -to [$end pin] -path_delay $min_max -digits 4]
        if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \((?:propagated|ideal)\)} $text -> delay]} {
            error "no launch clock delay for [get_full_name $start]: $text"
        }
        return [expr {$delay * 1e-12}]
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} {
            return [expr {[get_property $pin $key] * 1e-12}]
        }
    }
    error "no clock pin at [get_full_name $start]"
}

# delays along a path: cell arcs, the hold cells among them, and wires
proc path_delays {end} {
    set hold 0.0
    set holds 0
    set wire 0.0
    set logic 0.0
    set previous ""
    foreach point [$end points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set delay [expr {$arrival - $previous_arrival}]
            set same_cell [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port]
                && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]}]
            if {!$same_cell} {
                set wire [expr {$wire + $delay}]
            } elseif {[string match HB* [master_of $pin]]} {
                set hold [expr {$hold + $delay}]
                incr holds
            } else {
                set logic [expr {$logic + $delay}]
            }
        }
        set previous [list $pin $arrival]
    }
    list $holds $hold $wire $logic
}

# every hold cell and the worst hold path through it
set hold_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
puts $out "section cells [llength $hold_cells]"
foreach cell $hold_cells {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set through [pin_slack $output slack_min]
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends] || $through eq "INF"} {
        puts $out "cell\t$name\t$master\tuntimed"
        continue
    }
    set end [lindex $ends 0]
    set delay ""
    set input ""
    foreach point [$end points] {
        set pin [$point pin]
        if {![get_property $pin is_port] && [get_full_name [get_cells -of_objects $pin]] eq $name} {
            if {[get_property $pin direction] eq "input"} {
                set input [$point arrival]
            } elseif {$input ne ""} {
                set delay [expr {[$point arrival] - $input}]
            }
        }
    }
    if {$delay eq ""} {
        puts $out "cell\t$name\t$master\toffpath"
        continue
    }
    set start [$end startpoint]
    set endpoint [$end pin]
    lassign [path_delays $end] holds hold_delay
    puts $out [join [list cell $name $master $through [ps $delay] \
        [get_full_name $endpoint] [master_of $endpoint] [get_full_name $start] [master_of $start] \
        [ps [launch_arrival $end arrival_min_rise]] [ps [$end target_clk_delay]] [ps [$end check_crpr]] $holds [ps $hold_delay]] "\t"]
}
puts $out "end cells"

# every endpoint with its worst hold and setup slack, INF where untimed
set endpoints [sta::endpoints]
puts $out "section endpoints [llength $endpoints]"
foreach pin $endpoints {
    puts $out [join [list endpoint [get_full_name $pin] [master_of $pin] [get_property $pin direction] \
        [pin_slack $pin slack_min] [pin_slack $pin slack_max]] "\t"]
}
puts $out "end endpoints"

proc term_net {inst name} {
    set net [[$inst findITerm $name] getNet]
    expr {$net eq "NULL" ? "none" : [$net getName]}
}

# registers behind each clock gate
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
puts $out "section gates [llength $gates]"
foreach inst $gates {
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    if {$output ne "NULL"} {
        set sinks [lmap term [clock_loads $output] { [$term getInst] getName }]
    }
    puts $out [join [list gate [$inst getName] [[$inst getMaster] getName] [term_net $inst ENA] [term_net $inst SE] \
        [pin_slack [get_pins [$inst getName]/SE] slack_min] [llength $sinks] [join $sinks ,]] "\t"]
}
puts $out "end gates"

# the slow corner also gives the worst setup paths, the clock network and its power
if {$corner eq "slow"} {
    set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    puts $out "section setup [llength $ends]"
    foreach end $ends {
        lassign [path_delays $end] holds hold_delay wire logic
        set start [$end startpoint]
        set first [[lindex [$end points] 0] arrival]
        set launch [launch_arrival $end arrival_max_rise]
        puts $out [join [list path [ps [$end slack]] [get_full_name [$end pin]] [get_full_name $start] \
            [ps $launch] [ps [$end target_clk_delay]] [ps [$end check_crpr]] [ps [expr {$first - $launch}]] \
            $holds [ps $hold_delay] [ps $wire] [ps $logic] [ps [$end margin]] [ps [$end data_arrival_time]] \
            [ps [$end data_required_time]]] "\t"]
    }
    puts $out "end setup"

    set buffers 0
    set inverters 0
    set clock_gates 0
    set spare_gates 0
    lassign [clock_network [$block findNet clk]] cells nets sinks
    foreach cell $cells {
        lassign $cell inst kind
        switch $kind {
            buffer { incr buffers }
            inverter { incr inverters }
            gate {
                if {[string match spare_* [$inst getName]]} {
                    incr spare_gates
                } else {
                    incr clock_gates
                }
            }
        }
    }
    puts $out "section clock"
    puts $out "clock\tbuffers\t$buffers"
    puts $out "clock\tinverters\t$inverters"
    puts $out "clock\tgates\t$clock_gates"
    puts $out "clock\tspare_gates\t$spare_gates"
    puts $out "clock\tsinks\t$sinks"
    puts $out "end clock"

    # default activity: the clock toggles with its period and the inputs at 0.1
    puts $out "section power"
    close $out
    report_power -digits 6 >> $report
    set out [open $report a]
    puts $out "end power"
}

puts $out "end report"
close $out
