create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

source [file join [file dirname [info script]] boundary.sdc]

# every port
# scan_en is not held here. It changes at the shift clock between shift and
# capture, so its paths into every scan flop's SE pin and every clock gate's
# test enable are timed against this budget, beside the chains and a capture
# cycle at the shift period.
set_port_budget $outside 1000 {rst_n cb_* rf_* rq_* res_* scan_*}
