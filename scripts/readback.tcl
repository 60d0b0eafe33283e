source scripts/results.tcl

# A read runs with its messages captured, and every warning or error among
# them is a miss. openroad and sta capture them by different commands.
proc read_clean {label script} {
    if {[llength [info commands utl::redirectStringBegin]]} {
        utl::redirectStringBegin
        set failed [catch {uplevel 1 $script} error]
        set text [utl::redirectStringEnd]
    } else {
        sta::redirect_string_begin
        set failed [catch {uplevel 1 $script} error]
        set text [sta::redirect_string_end]
    }
    puts -nonewline $text
    set messages [regexp -all -inline -line {^\s*\[?(?:WARNING|ERROR|Warning|Error)\M.*$} $text]
    if {$failed} {
        puts "failed: $error"
        lappend messages $error
    }
    check {![llength $messages]} "$label: [llength $messages] warnings or errors"
    return [expr {!$failed}]
}

# declarations of the first module of a netlist, as {direction msb lsb name};
# msb and lsb are empty for a single bit
proc netlist_ports {file} {
    set channel [open $file]
    set header ""
    while {[gets $channel line] >= 0} {
        append header $line "\n"
        if {[string first ";" $line] >= 0} {
            break
        }
    }
    if {![regexp {^\s*module\s+\S+\s*\(([^)]*)\)\s*;} $header -> names]} {
        close $channel
        error "$file: no module header"
    }
    set names [regexp -all -inline {[^\s,]+} $names]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;\s*$} $line -> direction msb lsb name]} {
            lappend declarations [list $direction $msb $lsb $name]
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
    close $channel
    set declared [lsort [lmap declaration $declarations { lindex $declaration 3 }]]
    if {$declared ne [lsort $names]} {
        error "$file: the header names [llength $names] ports and [llength $declared] are declared"
    }
    return $declarations
}

# every bit of the declarations, as {name direction}
proc port_bits {declarations} {
    set bits {}
    foreach declaration $declarations {
        lassign $declaration direction msb lsb name
        if {$msb eq ""} {
            dict set bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}
