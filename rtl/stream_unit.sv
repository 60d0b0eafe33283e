module stream_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // resets
  output logic                 reset_port,
  output logic                 reset_refill,
  output logic                 reset_search,

  // current-block beats from the input buffer
  input  logic                 stream_valid,
  input  logic [127:0]         stream_data,
  input  logic [1:0]           stream_user,
  output logic                 stream_ready,

  // result beats to the output buffer
  output logic                 result_valid,
  output logic [63:0]          result_head,
  input  logic                 result_ready,

  // header port
  output logic                 header_valid,
  output logic [7:0]           header_block_x,
  output logic [7:0]           header_block_y,
  output logic [2:0][11:0]     header_pred_x,
  output logic [2:0][11:0]     header_pred_y,
  input  logic                 header_take,

  // block port
  output logic                 block_valid,
  output logic [2:0]           block_slot,
  output logic [7:0]           block_x,
  output logic [7:0]           block_y,
  output logic [2:0][11:0]     block_pred_x,
  output logic [2:0][11:0]     block_pred_y,
  output logic [15:0]          block_lambda,
  output logic [2:0][15:0]     block_penalty,
  output logic [3:0]           block_coarse_range_x,
  output logic [2:0]           block_coarse_range_y,
  output logic [3:0]           block_fine_range,
  output logic [127:0]         block_quarter,
  input  logic                 block_take,
  input  logic                 slot_release,
  input  logic [2:0]           slot_release_id,

  // current rows
  input  logic                 row_read,
  input  logic [2:0]           row_slot,
  input  logic [3:0]           row_index,
  output logic [127:0]         row_data,
  output logic                 row_valid,

  // results from the decision
  input  logic                 result_push,
  input  logic [63:0]          result_data,
  output logic [2:0]           result_free
);

  logic         reset_stream;
  logic         header_write;
  logic [2:0]   open_slot;
  logic [74:0]  shadow_configuration;
  logic [3:0]   commit_pointer;
  logic         row_write_request;
  logic [6:0]   row_write_address;
  logic         row_write_grant;
  logic         decimate_request;
  logic [6:0]   decimate_address;
  logic         decimate_grant;
  logic         decimate_return;
  logic [3:0]   block_pointer;
  logic         block_pop;
  logic [87:0]  header_head;
  logic [87:0]  block_fields;
  logic [74:0]  block_configuration;

  reset_pipeline u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_port   (reset_port),
    .reset_stream (reset_stream),
    .reset_refill (reset_refill),
    .reset_search (reset_search)
  );

  packet_decoder u_decoder (
    .clk                  (clk),
    .reset                (reset_stream),
    .scan_en              (scan_en),
    .stream_valid         (stream_valid),
    .beat_fields          (stream_data[87:0]),
    .stream_user          (stream_user),
    .stream_ready         (stream_ready),
    .slot_release         (slot_release),
    .slot_release_id      (slot_release_id),
    .header_write         (header_write),
    .open_slot            (open_slot),
    .shadow_configuration (shadow_configuration),
    .commit_pointer       (commit_pointer),
    .row_write_request    (row_write_request),
    .row_write_address    (row_write_address),
    .row_write_grant      (row_write_grant)
  );

  block_buffer u_buffer (
    .clk              (clk),
    .reset            (reset_stream),
    .scan_en          (scan_en),
    .row_read         (row_read),
    .row_slot         (row_slot),
    .row_index        (row_index),
    .row_data         (row_data),
    .row_valid        (row_valid),
    .decimate_request (decimate_request),
    .decimate_address (decimate_address),
    .decimate_grant   (decimate_grant),
    .decimate_return  (decimate_return),
    .write_request    (row_write_request),
    .write_address    (row_write_address),
    .write_data       (stream_data),
    .write_grant      (row_write_grant)
  );

  block_decimator u_decimator (
    .clk            (clk),
    .reset          (reset_stream),
    .block_pointer  (block_pointer),
    .commit_pointer (commit_pointer),
    .block_pop      (block_pop),
    .read_request   (decimate_request),
    .read_address   (decimate_address),
    .read_grant     (decimate_grant),
    .read_return    (decimate_return),
    .read_data      (row_data),
    .quarter_ready  (block_valid),
    .quarter        (block_quarter)
  );

  block_records u_records (
    .clk                  (clk),
    .reset                (reset_stream),
    .scan_en              (scan_en),
    .header_write         (header_write),
    .header_slot          (open_slot),
    .header_fields        (stream_data[87:0]),
    .header_configuration (shadow_configuration),
    .commit_pointer       (commit_pointer),
    .header_take          (header_take),
    .header_valid         (header_valid),
    .header_head          (header_head),
    .block_take           (block_take),
    .block_ready          (block_valid),
    .block_pop            (block_pop),
    .block_pointer        (block_pointer),
    .block_fields         (block_fields),
    .block_configuration  (block_configuration)
  );

  result_queue u_queue (
    .clk          (clk),
    .reset        (reset_stream),
    .result_push  (result_push),
    .result_data  (result_data),
    .result_free  (result_free),
    .result_valid (result_valid),
    .result_head  (result_head),
    .result_ready (result_ready)
  );

  // header and record fields, in the layout of the header beat
  assign header_block_x = header_head[7:0];
  assign header_block_y = header_head[15:8];
  assign block_x = block_fields[7:0];
  assign block_y = block_fields[15:8];

  for (genvar ref_index = 0; ref_index < 3; ref_index++) begin : g_reference
    assign header_pred_x[ref_index] = header_head[16 + 24 * ref_index +: 12];
    assign header_pred_y[ref_index] = header_head[28 + 24 * ref_index +: 12];
    assign block_pred_x[ref_index] = block_fields[16 + 24 * ref_index +: 12];
    assign block_pred_y[ref_index] = block_fields[28 + 24 * ref_index +: 12];
    assign block_penalty[ref_index] = block_configuration[16 + 16 * ref_index +: 16];
  end

  assign block_slot = block_pointer[2:0];
  assign block_lambda = block_configuration[15:0];
  assign block_coarse_range_x = block_configuration[67:64];
  assign block_coarse_range_y = block_configuration[70:68];
  assign block_fine_range = block_configuration[74:71];

endmodule
