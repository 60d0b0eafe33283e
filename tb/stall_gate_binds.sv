// stall checks of the row and parameter gates, beside the checks of the unit gates

bind sad_array stall_gate_check u_stall_check_window (
  .clock       (clk),
  .reset       (reset),
  .stall       (stall),
  .gated_clock (window_clk)
);

bind sad_array stall_gate_check u_stall_check_current (
  .clock       (clk),
  .reset       (reset),
  .stall       (stall),
  .gated_clock (current_clk)
);

bind search_unit stall_gate_check u_stall_check_record (
  .clock       (clk),
  .reset       (reset_search),
  .stall       (stall_coarse),
  .gated_clock (record_clk)
);

bind search_unit stall_gate_check u_stall_check_parameters0 (
  .clock       (clk),
  .reset       (reset_search),
  .stall       (stall_pass),
  .gated_clock (parameters[0].parameter_clk)
);

bind search_unit stall_gate_check u_stall_check_parameters1 (
  .clock       (clk),
  .reset       (reset_search),
  .stall       (stall_pass),
  .gated_clock (parameters[1].parameter_clk)
);
