module sram_window (
  input  logic         clk,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  output logic         read_valid
);

  logic [127:0] macro_out;
  logic         read_pending;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_out)
  );

  // the macro output lasts one cycle, so it is captured at once; the data are read only when
  // read_valid is high, so the capture register loads every cycle and needs no enable
  always_ff @(posedge clk) begin
    read_pending <= read_enable & ~write_enable;
    read_valid <= read_pending;
    read_data <= macro_out;
  end

endmodule
