module sad_lane #(
  parameter int PELS = 16,
  localparam int SUM_WIDTH = 8 + $clog2(PELS)
) (
  input  logic                 clk,
  input  logic [PELS-1:0][7:0] window,
  input  logic [PELS-1:0][7:0] current,
  output logic [SUM_WIDTH-1:0] sum
);

  logic [PELS-1:0][7:0] difference;

  // absolute differences
  always_ff @(posedge clk) begin
    for (int c = 0; c < PELS; c++) begin
      difference[c] <= (window[c] > current[c]) ? window[c] - current[c] : current[c] - window[c];
    end
  end

  // one four-input add per stage
  if (PELS == 16) begin : tree16
    logic [3:0][9:0] partial;

    always_ff @(posedge clk) begin
      for (int g = 0; g < 4; g++) begin
        partial[g] <= 10'(difference[4*g]) + 10'(difference[4*g+1]) + 10'(difference[4*g+2]) + 10'(difference[4*g+3]);
      end
      sum <= 12'(partial[0]) + 12'(partial[1]) + 12'(partial[2]) + 12'(partial[3]);
    end
  end else begin : tree4
    always_ff @(posedge clk) begin
      sum <= 10'(difference[0]) + 10'(difference[1]) + 10'(difference[2]) + 10'(difference[3]);
    end
  end

endmodule
