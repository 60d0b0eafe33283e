module sram_quarter (
  input  logic         clk,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  output logic         read_valid
);

  logic [255:0] macro_out;
  logic         read_pending;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_out)
  );

  // the macro output lasts one cycle, so it is captured at once
  always_ff @(posedge clk) begin
    read_pending <= read_enable & ~write_enable;
    read_valid <= read_pending;
    if (read_pending) begin
      read_data <= macro_out;
    end
  end

endmodule
