`timescale 1ns/1ps

module gate_check (
  input logic clock,
  input logic gated_clock
);

  int edges = 0;
  int edges_seen = 0;

  initial begin
    colobus_me_tb.gate_count++;
  end

  always @(posedge gated_clock) begin
    edges++;
  end

  // The bench sets the rule at the rising edge, and the gated edge of that cycle has been
  // counted by the falling edge.
  always @(negedge clock) begin
    logic ticked;
    ticked = edges != edges_seen;
    edges_seen = edges;
    if (colobus_me_tb.gates_must_run) begin
      if (ticked) begin
        colobus_me_tb.gate_reset_edges++;
      end else begin
        colobus_me_tb.record_error($sformatf("%m: no gated edge in reset"));
      end
    end
    if (colobus_me_tb.gates_must_stop) begin
      if (ticked) begin
        colobus_me_tb.record_error($sformatf("%m: gated edge while the engine is idle"));
      end else begin
        colobus_me_tb.gate_stopped_cycles++;
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_check u_check (
  .clock       (CLK),
  .gated_clock (GCLK)
);

// The stall copy of a search-unit gate is inside the design, so this check is bound to the units
// that own those gates rather than to the cell.
module stall_gate_check (
  input logic clock,
  input logic reset,
  input logic stall,
  input logic gated_clock
);

  int edges = 0;
  int edges_seen = 0;
  logic stalled = 1'b0;

  initial begin
    colobus_me_tb.stall_gate_count++;
  end

  always @(posedge gated_clock) begin
    edges++;
  end

  // the stall and reset of the cycle that ends at this edge decide whether it may pass
  always @(posedge clock) begin
    stalled = colobus_me_tb.cycle >= 4 && stall === 1'b1 && reset === 1'b0;
  end

  always @(negedge clock) begin
    if (stalled) begin
      if (edges != edges_seen) begin
        colobus_me_tb.record_error($sformatf("%m: gated edge in a stall"));
      end else begin
        colobus_me_tb.stall_gate_cycles++;
      end
    end
    edges_seen = edges;
  end

endmodule

bind row_broadcast stall_gate_check u_stall_check (
  .clock       (clk),
  .reset       (reset),
  .stall       (stall),
  .gated_clock (broadcast_clk)
);

bind fine_group stall_gate_check u_stall_check (
  .clock       (clk),
  .reset       (reset),
  .stall       (stall),
  .gated_clock (group_clk)
);

bind coarse_array stall_gate_check u_stall_check (
  .clock       (clk),
  .reset       (reset),
  .stall       (stall),
  .gated_clock (array_clk)
);

bind sad_array stall_gate_check u_stall_check_bank0 (
  .clock       (clk),
  .reset       (reset),
  .stall       (stall),
  .gated_clock (bank_clk[0])
);

bind sad_array stall_gate_check u_stall_check_bank1 (
  .clock       (clk),
  .reset       (reset),
  .stall       (stall),
  .gated_clock (bank_clk[1])
);
