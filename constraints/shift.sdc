create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# scan shift mode, so only the chains through the flops' scan inputs are timed
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

# every port
set_port_budget $outside 1000 {rst_n cb_* rf_* rq_* res_* scan_*}
