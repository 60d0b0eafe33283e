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
