source flow/settings.tcl

set reports $::env(POWER_REPORTS)

# slow corner, cells first so that they set the units
foreach file [concat $::env(POWER_LIBERTY) $macro_libs] {
    read_liberty $file
}
read_verilog $::env(POWER_NETLIST)
link_design $design

# functional constraints with ideal clocks and no parasitics
read_sdc constraints/func.sdc

read_saif -scope colobus_me_tb/dut $::env(POWER_ACTIVITY)
report_activity_annotation > $reports/annotation.txt

report_power -digits 4 > $reports/power.txt
report_power -format json -digits 8 > $reports/groups.json
report_power -instances [get_cells *] -format json -digits 8 > $reports/instances.json

# the timer's json gives no cell, and escapes brackets in the names
set cells [open $reports/cells.tsv w]
foreach instance [get_cells *] {
    puts $cells "[get_full_name $instance]\t[get_property $instance ref_name]"
}
close $cells

# load on the free clock, which the clock tree will drive after layout
report_net clk > $reports/clock_net.txt
