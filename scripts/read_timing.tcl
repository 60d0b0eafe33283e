source flow/settings.tcl
source scripts/readback.tcl

set netlist $::env(READ_NETLIST)
set spef $::env(READ_SPEF)
set sdc $::env(READ_SDC)

# The kit's slow libraries hold timing groups on output pins, which OpenSTA
# reports and passes by. That message is the kit's own and is left out, so
# that every message below comes from a view.
suppress_msg 1212
foreach file [concat $cell_libs(slow) $macro_libs] {
    read_liberty $file
}
unsuppress_msg 1212

if {![read_clean "netlist $netlist" { read_verilog $netlist; link_design $design }]} {
    finish
}
set cells [get_cells *]
set unresolved [lmap cell $cells { expr {[get_property $cell is_hierarchical] || [$cell liberty_cell] eq "NULL" ? [get_full_name $cell] : [continue]} }]
check {![llength $unresolved]} "[llength $cells] cells, each a library cell ([lrange $unresolved 0 4])"

# parasitics: every driver that has a load must be annotated
if {$spef eq ""} {
    puts "no parasitics read"
} else {
    if {![read_clean "parasitics $spef" { read_spef $spef }]} {
        finish
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set partial -1
    regexp {Found (\d+) partially unannotated drivers} $report -> partial
    check {$partial == 0} "$partial partly annotated drivers"
    set count -1
    regexp {Found (\d+) unannotated drivers} $report -> count
    set loaded {}
    set dangling 0
    foreach name [regexp -all -inline -line {^ \S+$} $report] {
        set name [string trim $name]
        set net [get_nets -of_objects [get_pins $name]]
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend loaded $name
        } else {
            incr dangling
        }
    }
    check {$dangling + [llength $loaded] == $count} "$count unannotated drivers listed"
    check {![llength $loaded]} "no unannotated driver with a load ([llength $loaded]: [lrange $loaded 0 4]), $dangling without a load"
}

# constraints as a plain session reads them, without sourcing a helper
set channel [open $sdc]
set text [read $channel]
close $channel
set sources [regexp -all -line {^\s*(?:source|proc|package)\M} $text]
check {!$sources} "$sources source, proc or package commands in $sdc"
set procs [lsort [info procs]]
if {![read_clean "constraints $sdc" { read_sdc $sdc }]} {
    finish
}
set added [lmap name [lsort [info procs]] { expr {$name in $procs ? [continue] : $name} }]
check {![llength $added]} "the constraints define no procedure ([lrange $added 0 4])"
check {[llength [all_clocks]] > 0} "clocks [get_name [all_clocks]]"

# OpenSTA disables the clock arc of a clock gate whose test enable or enable
# is held at 1 (the spare gates, whose enable is tied high), so the registers
# behind it have no clock in this session, although sign-off times them. Their endpoints, and those that they drive, are let pass, and
# any other finding of the setup check is a miss.
set gated {}
set frontier {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1" || [sta::pin_sim_logic_value [get_pins $name/ENA]] eq "1"} {
        lappend frontier {*}[get_pins -of_objects $gate -filter "direction == output"]
    }
}
while {[llength $frontier]} {
    set pin [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set instance [$load instance]
        set cell [$instance liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            lappend frontier {*}[get_pins -of_objects $instance -filter "direction == output"]
        } else {
            dict set gated [get_full_name $instance] 1
        }
    }
}

# the instance that drives a net, through buffers and inverters
proc driver {net} {
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    while {[llength $pin] == 1} {
        set instance [$pin instance]
        set cell [$instance liberty_cell]
        if {![$cell is_buffer] && ![$cell is_inverter]} {
            return [get_full_name $instance]
        }
        set input [get_pins -of_objects $instance -filter "direction == input"]
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    return ""
}

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set findings {}
set passed 0
set section ""
foreach line [split $report "\n"] {
    if {[regexp {^(?:Warning|Error)} $line]} {
        set section $line
        if {![string match "*unconstrained endpoints*" $line]} {
            lappend findings $line
        }
    } elseif {[string match "*unconstrained endpoints*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
        set slash [string last "/" $name]
        if {$slash >= 0} {
            set instance [string range $name 0 $slash-1]
            set source [driver [get_nets -of_objects [get_pins $name]]]
        } else {
            set instance ""
            set source [driver [get_nets -quiet $name]]
        }
        if {[dict exists $gated $instance] || [dict exists $gated $source]} {
            incr passed
        } else {
            lappend findings "unconstrained $name"
        }
    } elseif {[string trim $line] ne ""} {
        lappend findings $line
    }
}
puts "[dict size $gated] instances behind clock gates held open, $passed of their endpoints unconstrained"
check {![llength $findings]} "setup of the timing run ([llength $findings] findings: [lrange $findings 0 4])"
read_clean "timing" {
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

finish
