source flow/settings.tcl

# A script of release 1.2's hand-off and checks, run unchanged on the layout of the ECO. Every
# such script opens by sourcing the settings, which would set the folders back, so that line is
# left out here.
set flow_dir build/eco/flow
set final_stage 8_exclusion
set handoff_dir build/eco/handoff

set script $::env(VIEW_SCRIPT)
set channel [open $script]
set text [read $channel]
close $channel
set opening "source flow/settings.tcl\n"
if {[string first $opening $text] != 0} {
    error "exclusion views: $script does not open with the settings"
}
eval [string range $text [string length $opening] end]
