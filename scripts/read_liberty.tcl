source flow/settings.tcl
source scripts/readback.tcl

set view $::env(READ_LIBERTY)
set mode $::env(READ_MODE)
set netlist $::env(READ_NETLIST)
set top_file $::env(READ_TOP)

# The tlast inputs, which the engine does not read, have no check in any
# model, and scan_en none in the functional one, which holds it low.
set unchecked [expr {$mode eq "func" ? {cb_tlast rf_tlast scan_en} : {cb_tlast rf_tlast}}]

# a top that holds only the block, with the ports of the netlist
set declarations [netlist_ports $netlist]
set names [lmap declaration $declarations { lindex $declaration 3 }]
file mkdir [file dirname $top_file]
set file [open $top_file w]
puts $file "module ${design}_top ([join $names {, }]);"
foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  $design block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file

if {![read_clean "Liberty $view" { read_liberty $view }]} {
    finish
}
if {![read_clean "top linked to the model" { read_verilog $top_file; link_design ${design}_top }]} {
    finish
}

set cells [get_lib_cells -quiet */$design]
check {[llength $cells] == 1} "[llength $cells] cells named $design"
set cell [lindex $cells 0]
set library [get_name [$cell liberty_library]]

# pins against the ports of the netlist
set ports [port_bits $declarations]
set pins {}
foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus]} {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
}
set missing [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
check {![llength $missing] && ![llength $extra]} "[dict size $pins] pins for [dict size $ports] netlist ports (missing: [lrange $missing 0 4], extra: [lrange $extra 0 4])"
set wrong [lmap name [dict keys $pins] { expr {[dict exists $ports $name] && [dict get $ports $name] ne [dict get $pins $name] ? $name : [continue]} }]
check {![llength $wrong]} "pin directions as in the netlist ([lrange $wrong 0 4])"

# arcs: a clock-to-output delay on every output, a setup and a hold check on
# every input, and the clock's own insertion and pulse checks
set roles {}
foreach arcs [$cell timing_arc_sets] {
    dict lappend roles [get_name [$arcs to]] [$arcs role]
}
set clock [get_name [get_lib_pins -filter "is_clock" $library/$design/*]]
set without {}
dict for {name direction} $pins {
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$name eq $clock} {
        set needed {{min clock tree path} {max clock tree path} width}
    } elseif {$direction eq "output"} {
        set needed {{Reg Clk to Q}}
    } elseif {$name in $unchecked} {
        set needed {}
        if {[llength $found]} {
            lappend without "$name has [lsort -unique $found]"
        }
    } else {
        set needed {setup hold}
    }
    foreach role $needed {
        if {$role ni $found} {
            lappend without "$name $role"
        }
    }
}
check {![llength $without]} "every pin has its arcs ([llength $without] not: [lrange $without 0 4])"

# the model in a timing run of its own, at the clock of its mode
if {$mode eq "func"} {
    package require json
    set file [open design.json]
    set period [expr {1000 * [dict get [lindex [dict get [json::json2dict [read $file]] clocks] 0] period_ns]}]
    close $file
} else {
    set file [open constraints/$mode.sdc]
    set found [regexp {create_clock\s[^\n]*-period\s+([0-9.]+)} [read $file] -> period]
    close $file
    check {$found} "a period in constraints/$mode.sdc"
}
read_clean "constraints on the top" {
    create_clock -name $clock -period $period [get_ports $clock]
    set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock [all_outputs]
}
read_clean "timing of the top" {
    report_checks -path_delay min_max -format end -digits 1
    check_setup -verbose
}

finish
