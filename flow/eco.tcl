source flow/settings.tcl

set ::clock_tree_built 1
load_design $flow_dir/6_final.odb func
# the delay cells, barred among the small xp cells, are free for hold repair
unset_dont_use $hold_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
read_spef $flow_dir/6_final.spef

# repair on extracted wires
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $extracted_hold_margin
repair_design_after_hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/7_eco_drc.rpt -or_seed $seed \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
filler_placement $fill_cells
check_placement

write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog $flow_dir/7_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/7_eco.spef
read_spef $flow_dir/7_eco.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
