source flow/settings.tcl

# the placed design with its clock tree as DEF, for the congestion picture
read_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
