source flow/settings.tcl

# Timing of the stall paths at the slow corner, in functional mode, on the
# final layout and its extracted wires: every path from a stall register to a
# register's data pin (the pipeline enables are folded into the data logic),
# to a clock gate's enable and to an SRAM pin. The stall carries no timing
# exception: a path that the constraints leave untimed, or that they hide or
# relax, is counted and fails the report.

set_thread_count $threads
load_libraries slow
read_db $flow_dir/$final_stage.odb
set ::clock_tree_built 1
# The constraints' timing exceptions are held back at first, so that the
# stall paths are searched once without them and once with them: a path that
# an exception hides or relaxes changes the count or the slack.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}
set held_exceptions {}
foreach command $exception_commands {
    rename $command held_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::held_exceptions [list held_COMMAND {*}$args]
    }]
}

# a test case may pass constraints of its own, to see the report fail
set sdc [expr {[info exists ::env(STALL_SDC)] ? $::env(STALL_SDC) : $func_sdc}]
read_sdc $sdc
source $platform_dir/setRC.tcl
read_spef $flow_dir/$final_stage.spef

set out [open $::env(STALL_REPORT) w]
proc put {line} {
    global out
    puts $out $line
}

# an endpoint's name without bit indices and the synthesis suffix
proc register_group {name} {
    regsub {\$_[A-Z_]+(/|$)} $name {\1} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

proc endpoint_kind {pin} {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref]} {
        return gate
    } elseif {[string match fakeram* $ref]} {
        return sram
    } else {
        return register
    }
}

set registers [get_cells {u_search.u_stall.stall_*}]
if {[llength $registers] != 7} {
    put "FAIL: expected 7 stall registers, found [llength $registers]"
    close $out
    exit 1
}

put "Stall paths at the slow corner (SS), mode func ($sdc), layout $final_stage with its extracted wires"
put "Written by flow/stall_paths.tcl (make stall-paths). Slack in ps. Every endpoint that a stall register"
put "reaches is listed, clock-gate enables one by one, the others by register group."
put ""

# every stall path with the exceptions held back
foreach register $registers {
    set free_ends [find_timing_paths -from $register -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    set free_worst 1e9
    foreach end $free_ends {
        set free_worst [expr {min($free_worst, [$end slack] * 1e12)}]
    }
    set free([get_full_name $register]) [list [llength $free_ends] $free_worst]
}

# and with them
foreach exception $held_exceptions {
    {*}$exception
}
foreach command $exception_commands {
    rename $command {}
    rename held_$command $command
}

set failed 0
set gate_rows {}
set group_rows {}
foreach register $registers {
    set name [get_full_name $register]
    set ends [find_timing_paths -from $register -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    set all_ends [find_timing_paths -from $register -path_delay max -unconstrained \
        -group_path_count 1000000 -endpoint_path_count 1]
    set untimed [expr {[llength $all_ends] - [llength $ends]}]
    set count(gate) 0
    set count(sram) 0
    set count(register) 0
    set worst 1e9
    set worst_pin ""
    foreach end $ends {
        set pin [$end pin]
        set slack [expr {[$end slack] * 1e12}]
        set kind [endpoint_kind $pin]
        incr count($kind)
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
        if {$kind eq "gate"} {
            lappend gate_rows [list $name [get_full_name $pin] $slack]
        } else {
            set key [list $name [register_group [get_full_name $pin]]]
            if {![info exists group_count($key)]} {
                set group_count($key) 0
                set group_worst($key) 1e9
            }
            incr group_count($key)
            set group_worst($key) [expr {min($group_worst($key), $slack)}]
        }
    }
    foreach unconstrained $all_ends {
        if {[$unconstrained slack] > 1e20 || [$unconstrained slack] < -1e20} {
            put "UNTIMED: $name -> [get_full_name [$unconstrained pin]]"
        }
    }
    if {$untimed != 0 || [llength $ends] == 0 || $worst < 0} {
        set failed 1
    }
    set summary($name) [list [llength $ends] $count(register) $count(gate) $count(sram) $untimed $worst $worst_pin]
}

put "Timing exceptions in the constraints: [llength $held_exceptions]"
foreach register $registers {
    set name [get_full_name $register]
    lassign $free($name) free_count free_worst
    lassign $summary($name) total
    set worst [lindex $summary($name) 5]
    set excepted($name) [expr {$free_count - $total}]
    if {$excepted($name) != 0 || abs($free_worst - $worst) > 0.05} {
        put "EXCEPTION: $name reaches $free_count endpoints (worst [format %.1f $free_worst] ps) without the constraints' exceptions, $total (worst [format %.1f $worst] ps) with them"
        set failed 1
    }
}
put ""

put [format "%-40s %9s %9s %6s %5s %7s %8s %8s  %s" register endpoints registers gates srams untimed excepted worst "worst endpoint"]
foreach register $registers {
    set name [get_full_name $register]
    lassign $summary($name) total registers_n gates srams untimed worst worst_pin
    set shown [expr {$total ? [format %.1f $worst] : "none"}]
    put [format "%-40s %9d %9d %6d %5d %7d %8d %8s  %s" $name $total $registers_n $gates $srams $untimed $excepted($name) $shown $worst_pin]
}

put ""
put "Clock-gate enables"
put [format "%-40s %8s  %s" "stall register" slack "gate enable"]
foreach row [lsort -real -index 2 $gate_rows] {
    lassign $row name pin slack
    put [format "%-40s %8.1f  %s" $name $slack $pin]
}

put ""
put "Register and SRAM endpoints by group"
put [format "%-40s %5s %8s  %s" "stall register" count worst "endpoint group/pin"]
foreach key [lsort [array names group_count]] {
    lassign $key name group
    put [format "%-40s %5d %8.1f  %s" $name $group_count($key) $group_worst($key) $group]
}

put ""
put "Worst path from each stall register"
close $out
foreach register $registers {
    report_checks -from $register -path_delay max -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $::env(STALL_REPORT)
}

if {$failed} {
    puts "stall paths: FAIL (a stall path is untimed, missing or misses setup)"
    exit 1
}
puts "stall paths: PASS"
