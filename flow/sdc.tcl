source flow/settings.tcl

# one mode a session, because the port budgets of the first would stay
set mode $::env(SDC_MODE)

set_thread_count $threads
load_libraries {slow fast}
read_db $flow_dir/$final_stage.odb
read_spef $flow_dir/$final_stage.spef

# The port budgets are written against the register clock pin that sits at
# the mean arrival of the built tree, so the file needs no helper of its own.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

file mkdir $handoff_dir
write_sdc -no_timestamp $handoff_dir/${design}_$mode.sdc
