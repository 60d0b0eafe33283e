source flow/settings.tcl

set netlist [lindex $argv 0]
set report_dir [lindex $argv 1]
set files [lrange $argv 2 end]

set_thread_count $threads

# slow corner, cells first so that they set the units
foreach file [concat $cell_libs(slow) $macro_libs] {
    read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
set_dont_use $synth_dont_use

# the slvt twins count as larger, to hold their share of cells down
set_layout_estimate -figures {leak_price 0.3}

# registers stay as written, so that the replicated reset and stall copies survive
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design {*}$files
read_sdc -read_dir /opt/signoff $func_sdc

# port budgets count from the registers' mean clock arrival, so the depth of the
# tree is not charged to the port paths here
set_propagated_clock [get_clocks clk]

synthesize -effort high -seed $seed -stages $report_dir/stages

report_results
report_results > $report_dir/results.txt

# flops and threshold shares, against the limit of 32% SLVT cells
set counts {LVT 0 RVT 0 SLVT 0}
set flops 0
set area 0.0
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    switch -regexp $type {
        {_SL$} { dict incr counts SLVT }
        {_L$} { dict incr counts LVT }
        {_R$} { dict incr counts RVT }
    }
    if {[string match DFF* $type]} {
        incr flops
    }
}
set total [expr [join [dict values $counts] +]]
puts [format "standard cells %d, area %.1f um2, flops %d" $total $area $flops]
dict for {vt count} $counts {
    puts [format "%-5s %6.1f%%" $vt [expr {100.0 * $count / $total}]]
}
report_cell_usage > $report_dir/cells.txt
report_estimate > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
write_netlist $netlist
