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
  function automatic logic [8:0] magnitude_pair(input logic [1:0][8:0] value);
    logic [8:0] total;
    total = '0;
    for (int i = 0; i < 2; i++) begin
      total += 9'(value[i][7:0] ^ {8{value[i][8]}}) + 9'(value[i][8]);
    end
    return total;
  endfunction

  // the magnitudes are added in pairs first
  logic [PELS/2-1:0][8:0] pair;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PELS / 2; p++) begin
      pair[p] <= magnitude_pair(difference[2*p +: 2]);
    end
  end

  // then in fours and in halves, or directly for four pels
  if (PELS == 16) begin : tree16
    logic [1:0][10:0] half;

    always_ff @(posedge clk) begin
      for (int h = 0; h < 2; h++) begin
        half[h] <= 11'(pair[4*h]) + 11'(pair[4*h+1]) + 11'(pair[4*h+2]) + 11'(pair[4*h+3]);
      end
      sum <= 12'(half[0]) + 12'(half[1]);
    end
  end else begin : tree4
    always_ff @(posedge clk) begin
      sum <= 10'(pair[0]) + 10'(pair[1]);
    end
  end

endmodule
