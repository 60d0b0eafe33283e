source flow/settings.tcl

load_design $flow_dir/2_3_pdn.odb func

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_layer_adjustments

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/spares.tcl
source flow/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# setup repair before the tree
# Without it the placed slack swings with the placement seed by some 60 ps,
# and only the tree stage's repair brings it back.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -from [get_cells -quiet *stall*] -digits 1

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def

# congestion estimate, kept out of the database
global_route -allow_congestion -congestion_report_file $flow_dir/reports/3_congestion.rpt
