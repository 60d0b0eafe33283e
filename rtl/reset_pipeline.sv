module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic reset_port,
  output logic reset_stream,
  output logic reset_refill,
  output logic reset_search
);

  logic reset_input;

  // input registers
  always_ff @(posedge clk) begin
    reset_input <= ~rst_n;
    reset_port <= reset_input;
  end

  // one register per unit, which synthesis must keep apart to bound each fan-out
  always_ff @(posedge clk) begin
    reset_stream <= reset_port;
    reset_refill <= reset_port;
    reset_search <= reset_port;
  end

endmodule
