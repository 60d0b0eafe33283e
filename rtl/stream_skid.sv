module stream_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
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

  // the spare entry follows the input while empty, so its load needs no ready term
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

endmodule
