module vector_magnitude (
  input  logic               clk,
  input  logic signed [12:0] x,
  input  logic signed [12:0] y,
  output logic [23:0]        magnitude
);

  logic signed [6:0]  x_high;
  logic signed [6:0]  y_high;
  logic [5:0]         x_low;
  logic [5:0]         y_low;
  logic [11:0]        x_high_square;
  logic [11:0]        y_high_square;
  logic signed [13:0] x_cross;
  logic signed [13:0] y_cross;
  logic [11:0]        x_low_square;
  logic [11:0]        y_low_square;

  // x = 64 high + low, so x^2 = 4096 high^2 + 128 high low + low^2, split over two stages
  assign x_high = x[12:6];
  assign y_high = y[12:6];
  assign x_low = x[5:0];
  assign y_low = y[5:0];

  always_ff @(posedge clk) begin
    x_high_square <= 12'(12'(x_high) * 12'(x_high));
    y_high_square <= 12'(12'(y_high) * 12'(y_high));
    x_cross <= x_high * $signed({1'b0, x_low});
    y_cross <= y_high * $signed({1'b0, y_low});
    x_low_square <= 12'(x_low) * 12'(x_low);
    y_low_square <= 12'(y_low) * 12'(y_low);
  end

  always_ff @(posedge clk) begin
    magnitude <= 24'(({12'b0, x_high_square} << 12) + ({12'b0, y_high_square} << 12) + (24'(x_cross) <<< 7) + (24'(y_cross) <<< 7) + 24'(x_low_square) + 24'(y_low_square));
  end

endmodule
