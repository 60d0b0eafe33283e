source flow/settings.tcl

# one corner a session
# With several corners loaded, every view would take the slow corner's
# clock-to-output, which hides hold misses at the chip.
set tag $::env(LIBERTY_CORNER)
set corner [dict get {SS slow TT typical FF fast} $tag]

# the functional views are named by corner alone, the others by mode and corner
set mode $::env(LIBERTY_MODE)
set view [expr {$mode eq "func" ? "${design}_$tag" : "${design}_${mode}_$tag"}]

set_thread_count $threads
load_libraries $corner
read_db $flow_dir/$final_stage.odb
read_spef $flow_dir/$final_stage.spef

# The constraints are a copy of the mode's without the driving cell on the
# inputs, which the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)

file mkdir $handoff_dir
write_timing_model -library_name $view -cell_name $design $handoff_dir/$view.lib
