module sad_lane #(
  parameter int PELS = 16,
  localparam int SUM_WIDTH = 8 + $clog2(PELS)
) (
  input  logic                 clk,
  input  logic [PELS-1:0][7:0] window,
  input  logic [PELS-1:0][7:0] current,
  output logic [SUM_WIDTH-1:0] sum
);

  // signed differences, whose magnitude is taken inside the first add
  logic [PELS-1:0][8:0] difference;

  always_ff @(posedge clk) begin
    for (int c = 0; c < PELS; c++) begin
      difference[c] <= {1'b0, window[c]} - {1'b0, current[c]};
    end
  end

  // |d| = (d xor sign) + sign, with the signs added as carries of the same adder
  function automatic logic [9:0] magnitude_sum(input logic [3:0][8:0] value);
    logic [9:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total += 10'(value[i][7:0] ^ {8{value[i][8]}}) + 10'(value[i][8]);
    end
    return total;
  endfunction

  // one four-input add per stage
  if (PELS == 16) begin : tree16
    logic [3:0][9:0] partial;

    always_ff @(posedge clk) begin
      for (int g = 0; g < 4; g++) begin
        partial[g] <= magnitude_sum(difference[4*g +: 4]);
      end
      sum <= 12'(partial[0]) + 12'(partial[1]) + 12'(partial[2]) + 12'(partial[3]);
    end
  end else begin : tree4
    always_ff @(posedge clk) begin
      sum <= magnitude_sum(difference);
    end
  end

endmodule
