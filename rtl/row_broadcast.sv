module row_broadcast (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         row_read,
  input  logic [127:0] row_data,
  input  logic         row_valid,
  output logic [127:0] current_data
);

  logic         broadcast_clk;
  logic         skid_due;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         stage_valid;
  logic         stage_last_valid;
  logic [127:0] stage_data;

  read_skid #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .stall     (stall),
    .scan_en   (scan_en),
    .read      (row_read),
    .in_valid  (row_valid),
    .in_data   (row_data),
    .out_due   (skid_due),
    .out_valid (skid_valid),
    .out_data  (skid_data)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (((skid_due | stage_valid | stage_last_valid) & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  // two stages, so every lane group sees a row in the same cycle
  always_ff @(posedge broadcast_clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_last_valid <= 1'b0;
    end else begin
      stage_valid <= skid_valid;
      stage_last_valid <= stage_valid;
    end
  end

  always_ff @(posedge broadcast_clk) begin
    stage_data <= skid_data;
    current_data <= stage_data;
  end

endmodule
