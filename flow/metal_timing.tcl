source flow/settings.tcl

# One layout at one corner a session, so that the fast corner sees its own delays alone.
set layout $::env(TIMING_LAYOUT)
set corner $::env(TIMING_CORNER)
set_thread_count $threads
load_libraries $corner
read_db $flow_dir/$layout.odb
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
read_spef $flow_dir/$layout.spef

set handle [open $flow_dir/reports/8_metal_pins.txt]
set pins [split [string trim [read $handle]] "\n"]
close $handle

set out [open $flow_dir/reports/metal_timing_${layout}_$corner.txt w]
foreach pin $pins {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
        puts $out "$pin absent absent"
        continue
    }
    puts $out [format "%s %.1f %.1f" $pin [get_property $found slack_max] [get_property $found slack_min]]
}
puts $out [format "worst %.1f %.1f" [worst_slack -max] [worst_slack -min]]
close $out
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
