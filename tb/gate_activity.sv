`timescale 1ns/1ps

module gate_activity (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  longint cycles = 0;
  longint edges = 0;
  longint unknown = 0;

  always @(posedge clock) begin
    cycles++;
    if ($isunknown(enable | test_enable)) begin
      unknown++;
    end
  end

  always @(posedge gated_clock) begin
    edges++;
  end

  final begin
    $display("GATE %m cycles %0d edges %0d unknown %0d", cycles, edges, unknown);
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_activity u_activity (
  .clock       (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gated_clock (GCLK)
);
