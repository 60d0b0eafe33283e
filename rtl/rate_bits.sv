module rate_bits #(
  parameter int WIDTH = 8,
  parameter int LENGTH_WIDTH = 5
) (
  input  logic signed [WIDTH-1:0]  value,
  output logic [LENGTH_WIDTH-1:0]  length
);

  logic [WIDTH-1:0] magnitude;
  logic [LENGTH_WIDTH-1:0] top_bit;

  assign magnitude = value[WIDTH-1] ? WIDTH'(-value) : value;

  // code number k = 2v - 1 or -2v, so k + 1 has its top bit one above that of |v|
  always_comb begin
    top_bit = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        top_bit = LENGTH_WIDTH'(i);
      end
    end
  end

  assign length = (magnitude == '0) ? LENGTH_WIDTH'(1) : LENGTH_WIDTH'(2 * top_bit + 3);

endmodule
