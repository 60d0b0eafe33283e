create_clock -name clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# functional mode, so scan shift paths through the flops' scan inputs are off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

# current-block input, next to the pre-processor
set_port_budget $outside 270 {cb_*}

# refill stream and refill request
set_port_budget $outside 300 {rf_*}
set_port_budget $outside 300 {rq_*}

# result stream, read across the die by the mode decision
set_port_budget $outside 335 {res_*}

# reset and scan
set_port_budget $outside 300 {rst_n scan_en scan_in* scan_out*}
