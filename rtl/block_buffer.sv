module block_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         row_read,
  input  logic [2:0]   row_slot,
  input  logic [3:0]   row_index,
  output logic [127:0] row_data,
  output logic         row_valid,
  input  logic         decimate_request,
  input  logic [6:0]   decimate_address,
  output logic         decimate_grant,
  output logic         decimate_return,
  input  logic         write_request,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_grant
);

  logic       read_enable;
  logic [6:0] address;
  logic       row_pending;
  logic       decimate_pending;

  // the search read goes first, then decimation, then row writes
  assign decimate_grant = decimate_request & ~row_read;
  assign write_grant = write_request & ~row_read & ~decimate_request;
  assign read_enable = row_read | decimate_request;

  always_comb begin
    if (row_read) begin
      address = {row_slot, row_index};
    end else if (decimate_request) begin
      address = decimate_address;
    end else begin
      address = write_address;
    end
  end

  // left and right halves of each row
  /* verilator lint_off PINCONNECTEMPTY */
  sram_block u_block_left (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .write_enable (write_grant),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (row_data[63:0]),
    .read_valid   ()
  );

  sram_block u_block_right (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .write_enable (write_grant),
    .address      (address),
    .write_data   (write_data[127:64]),
    .read_data    (row_data[127:64]),
    .read_valid   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // owner of each read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      row_pending <= 1'b0;
      row_valid <= 1'b0;
      decimate_pending <= 1'b0;
      decimate_return <= 1'b0;
    end else begin
      row_pending <= row_read;
      row_valid <= row_pending;
      decimate_pending <= decimate_grant;
      decimate_return <= decimate_pending;
    end
  end

endmodule
