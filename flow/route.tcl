source flow/settings.tcl

set ::clock_tree_built 1
load_design $flow_dir/4_cts.odb func
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_layer_adjustments

# global route with no overflow, the M7 reserve kept free by its blockages
global_route -congestion_report_file $flow_dir/reports/5_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_design
detailed_placement
global_route -end_incremental

# ASAP7 states no antenna rules, so this check finds nothing to repair. The
# detailed router cures what a technology with rules would flag.
check_antennas

detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt -or_seed $seed \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# setup repair on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
read_extracted $flow_dir/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt -or_seed $seed \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
check_antennas

# the database is written before extraction, which drops the router's patches
write_db $flow_dir/5_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
read_extracted $flow_dir/5_route.spef

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -violators
