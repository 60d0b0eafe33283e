# expect: 128 registers in the netlist, 127 in the RTL
/u_refill\.u_window_ref0_bank0\.u_rate_capture /s/registers 128 /registers 127 /
