source flow/settings.tcl

set ::clock_tree_built 1
load_design $flow_dir/5_recover.odb func

filler_placement $fill_cells
check_placement

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# extracted timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_extracted $flow_dir/6_final.spef
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
report_clock_skew
