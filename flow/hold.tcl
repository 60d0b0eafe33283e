source flow/settings.tcl

load_routed 5_power
report_worst_slack -min -digits 1
report_tns -min -digits 1

# the one hold repair of the layout
# The delay cells, barred everywhere else, are free here. No cell may take a
# path's setup slack under the setup guard.
unset_dont_use $hold_cells
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
repair_design_after_hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/5_hold_drc.rpt -or_seed $seed \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
check_antennas

write_db $flow_dir/5_hold.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_hold.spef
read_extracted $flow_dir/5_hold.spef

report_design_area
puts "hold cells: [llength [get_cells -quiet -filter {ref_name =~ HB*} *]]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
