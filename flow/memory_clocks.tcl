proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# the pins behind a net, through buffers alone
proc clock_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[clock_loads $next]
            }
        } else {
            lappend loads $term
        }
    }
    return $loads
}

# The gate that clocks a memory: the first cell up from its clock pin that is
# not a buffer. It must be a clock gate, and the memory must be all that it
# drives. Returns the gate, or a message that says what is wrong.
proc memory_gate {memory} {
    set pin [$memory findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return [list "" "clock pin unconnected"]
    }
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" "clock net [$net getName] is driven by no cell"]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {![is_clock_gate $inst]} {
        return [list "" "clock comes from [$inst getName] ([[$inst getMaster] getName]), not a clock gate"]
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        return [list "" "gate [$inst getName] has no clock"]
    }
    set others {}
    foreach load [clock_loads [$driver getNet]] {
        if {$load ne $pin} {
            lappend others "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
    }
    if {[llength $others]} {
        return [list "" "gate [$inst getName] also clocks other pins ([llength $others]), first [lindex $others 0]"]
    }
    return [list $inst ""]
}

# Every memory with the gate that clocks it. Stops on any memory whose clock
# does not come from a gate of its own.
proc memory_gates {block} {
    set pairs {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [memory_gate $inst] gate fault
        if {$gate eq ""} {
            puts "memory clock: [$inst getName]: $fault"
            incr faults
        } else {
            lappend pairs $inst $gate
        }
    }
    if {$faults} {
        error "memory clocks: $faults of [expr {$faults + [llength $pairs] / 2}] memories are not clocked through a gate of their own"
    }
    if {![llength $pairs]} {
        error "memory clocks: no memory found"
    }
    return $pairs
}

# clock arrival at a pin at the slow corner, midway between early and late
# as for the mean arrival at the registers
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin: $text"
    }
    expr {($early + $late) / 2}
}

proc report_memory_clocks {memories {choices {}}} {
    set mean [mean_clock_arrival clk slow]
    puts [format "memory clocks at the slow corner, registers' mean arrival %.1f ps" $mean]
    puts [format "%-36s %-7s %8s %8s %8s %8s %8s" memory level "leaf um" arrival "to mean" slew "enable"]
    set gaps {}
    foreach {memory gate} $memories {
        set name [$memory getName]
        set arrival [clock_arrival $name/clk]
        set gap [expr {$arrival - $mean}]
        lappend gaps $gap
        set level -
        set distance 0
        if {[dict exists $choices $name]} {
            lassign [dict get $choices $name] level net distance
        }
        puts [format "%-36s %-7s %8.1f %8.1f %+8.1f %8.1f %8.1f" $name $level $distance $arrival $gap \
            [get_property [get_pins $name/clk] slew_max] [get_property [get_pins [$gate getName]/ENA] slack_max]]
    }
    puts [format "memory clock arrival against the mean: %+.1f to %+.1f ps, spread %.1f ps" \
        [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] \
        [expr {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps]}]]
}

# the clock network below a net: each buffer, inverter and clock gate on it as
# {inst kind}, the nets that it spans, and the count of the other input pins
# that it reaches, the sinks
proc clock_network {root} {
    set cells {}
    set nets {}
    set sinks 0
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set kind buffer
                set output Y
            } elseif {[string match INV* $master]} {
                set kind inverter
                set output Y
            } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
                set kind gate
                set output GCLK
            } else {
                incr sinks
                continue
            }
            lappend cells [list $inst $kind]
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    list $cells $nets $sinks
}

# buffers, gates and routed wire of the clock network below a net
proc report_clock_network {root} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [clock_network $root] cells nets
    set count [dict create buffer 0 inverter 0 gate 0]
    foreach cell $cells {
        dict incr count [lindex $cell 1]
    }
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    puts [format "clock network of %s: %d nets, %d buffers, %d gates, %.0f um of routed wire" \
        [$root getName] [llength $nets] [dict get $count buffer] [dict get $count gate] [expr {$length / double($dbu)}]]
}
