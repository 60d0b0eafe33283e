module stream_skid #(
  parameter int WIDTH = 64,
  parameter bit GATE_SPARE = 1'b1,
  parameter bit GATE_OUT = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             gate_reset,
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_free;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // occupancy and registered ready
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid | in_fire;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      spare_valid <= spare_valid | in_fire;
      in_ready <= ~(spare_valid | in_fire);
    end
  end

  // data clocks
  // A gated entry is clocked only for a beat that it keeps. The enables come from the port's
  // valid or ready, which the port budget times like the data. The gates run in the units'
  // reset, a cycle after the buffer's own.
  logic spare_clk;
  logic out_clk;

  if (GATE_SPARE) begin : spare
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_fire & ~spare_valid) | gate_reset),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );
  end else begin : spare_free
    assign spare_clk = clk;
  end

  if (GATE_OUT) begin : out
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((out_free & (spare_valid | in_fire)) | gate_reset),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );
  end else begin : out_free_clock
    assign out_clk = clk;
  end

  // the spare entry follows the input while empty, so its load needs no ready term
  always_ff @(posedge spare_clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

endmodule
