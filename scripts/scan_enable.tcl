source flow/settings.tcl

# One corner a session, as sign-off times it.
set corner $::env(SCAN_ENABLE_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set sdc [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC) : "constraints/shift.sdc"}]

set_thread_count $threads
load_libraries $corner
read_db $::env(SCAN_ENABLE_DB)
source $platform_dir/setRC.tcl
read_spef $::env(SCAN_ENABLE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

set out [open $::env(SCAN_ENABLE_REPORT) w]
puts $out "corner $tag"
puts $out "constraints $sdc"
puts $out "layout [file tail $::env(SCAN_ENABLE_DB)] [file tail $::env(SCAN_ENABLE_SPEF)]"

# the net's tree
# Every cell that passes scan_en on through buffers and inverters belongs to
# the tree, and every other input on it is a sink. A sink that sees an odd
# count of inverters would take the enable inverted.
set port [get_ports scan_en]
set tree_pins {}
set tree_cells 0
set inverters 0
set sinks {}
set frontier [list [list [get_nets -of_objects $port] 0 0]]
while {[llength $frontier]} {
    lassign [lindex $frontier end] net level parity
    set frontier [lrange $frontier 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [$load instance]
        set cell [$instance liberty_cell]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            lappend tree_pins $load
            incr tree_cells
            set inverting [$cell is_inverter]
            incr inverters $inverting
            set output [get_pins -of_objects $instance -filter "direction == output"]
            lappend frontier [list [get_nets -of_objects $output] [expr {$level + 1}] [expr {$parity ^ $inverting}]]
        } else {
            lappend sinks [list $load $level $parity]
        }
    }
}

# a clock gate opens a memory when its output reaches a macro through buffers
proc reaches_macro {pin} {
    set frontier [list $pin]
    while {[llength $frontier]} {
        set driver [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set instance [$load instance]
            if {[get_property $instance ref_name] in $::macro_masters} {
                return 1
            }
            set cell [$instance liberty_cell]
            if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                lappend frontier {*}[get_pins -of_objects $instance -filter "direction == output"]
            }
        }
    }
    return 0
}

set kinds {flops gates memory_gates other}
foreach kind $kinds {
    set members($kind) {}
}
set levels {}
set inverted 0
foreach sink $sinks {
    lassign $sink pin level parity
    set instance [$pin instance]
    set ref [get_property $instance ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match SDF* $ref] && $name eq "SE"} {
        set kind flops
    } elseif {[string match ICG* $ref] && $name eq "SE"} {
        set gclk [get_pins -of_objects $instance -filter "direction == output"]
        set kind [expr {[reaches_macro $gclk] ? "memory_gates" : "gates"}]
    } else {
        set kind other
        puts $out "other sink [get_full_name $pin] ($ref)"
    }
    lappend members($kind) $pin
    lappend levels $level
    incr inverted $parity
}
set shallow [expr {[llength $levels] ? [tcl::mathfunc::min {*}$levels] : 0}]
set deep [expr {[llength $levels] ? [tcl::mathfunc::max {*}$levels] : 0}]
puts $out "tree levels $shallow to $deep, cells $tree_cells, inverters $inverters, sinks [llength $sinks], inverted $inverted"
foreach kind $kinds {
    puts $out "sinks $kind [llength $members($kind)]"
}

# A property of a pin that the constraints leave untimed reads INF.
proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# arrivals after the edge at the scan_en pin
set port_late [list [figure $port arrival_max_rise] [figure $port arrival_max_fall]]
set port_early [list [figure $port arrival_min_rise] [figure $port arrival_min_fall]]
set port_timed [expr {"" ni [concat $port_late $port_early]}]
if {$port_timed} {
    set port_late [tcl::mathfunc::max {*}$port_late]
    set port_early [tcl::mathfunc::min {*}$port_early]
} else {
    puts $out "untimed port scan_en"
}
foreach kind $kinds {
    set best {}
    set worst {}
    foreach pin $members($kind) {
        set late [list [figure $pin arrival_max_rise] [figure $pin arrival_max_fall]]
        set early [list [figure $pin arrival_min_rise] [figure $pin arrival_min_fall]]
        if {"" in $late || "" in $early || !$port_timed} {
            continue
        }
        set late [expr {[tcl::mathfunc::max {*}$late] - $port_late}]
        set early [expr {[tcl::mathfunc::min {*}$early] - $port_early}]
        if {$worst eq "" || $late > [lindex $worst 0]} {
            set worst [list $late [get_full_name $pin]]
        }
        if {$best eq "" || $early < [lindex $best 0]} {
            set best [list $early [get_full_name $pin]]
        }
    }
    if {$worst ne ""} {
        puts $out [format "arrival %s best %.1f %s worst %.1f %s" $kind {*}$best {*}$worst]
    } else {
        puts $out "arrival $kind none"
    }
}

# slew over the tree and its sinks
set worst_slew {}
foreach pin [concat $tree_pins [lmap sink $sinks { lindex $sink 0 }]] {
    set slew [figure $pin slew_max]
    if {$slew ne "" && ($worst_slew eq "" || $slew > [lindex $worst_slew 0])} {
        set worst_slew [list $slew [get_full_name $pin]]
    }
}
if {$worst_slew ne ""} {
    puts $out [format "slew worst %.1f %s" {*}$worst_slew]
} else {
    puts $out "slew none"
}

# setup and hold at every sink
# The sinks' only input is the scan_en tree, so a sink's own slack is that of
# its path from scan_en.
foreach {check property} {setup slack_max hold slack_min} {
    foreach kind $kinds {
        set timed 0
        set untimed 0
        set worst {}
        foreach pin $members($kind) {
            set slack [figure $pin $property]
            if {$slack eq ""} {
                incr untimed
                continue
            }
            incr timed
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $pin]]
            }
        }
        if {$worst ne ""} {
            puts $out [format "%s %s timed %d untimed %d worst %.1f %s" $check $kind $timed $untimed {*}$worst]
        } else {
            puts $out "$check $kind timed 0 untimed $untimed"
        }
    }
}
close $out

# the worst path of each check, for the reader
foreach delay {max min} {
    report_checks -from $port -path_delay $delay -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1
}
