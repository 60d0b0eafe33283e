module sram_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  output logic         read_valid
);

  logic [127:0] macro_out;
  logic         macro_clk;
  logic         capture_clk;
  logic         read_pending;

  // macro clock, running only for an access
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (read_enable | write_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_out)
  );

  always_ff @(posedge clk) begin
    read_pending <= read_enable & ~write_enable;
    read_valid <= read_pending;
  end

  // the macro output lasts one cycle, so it is captured in the cycle after the read
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_out;
  end

endmodule
