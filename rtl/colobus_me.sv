module colobus_me (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cb_tvalid,
  output logic         cb_tready,
  input  logic [127:0] cb_tdata,
  input  logic [1:0]   cb_tuser,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cb_tlast,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         rf_tvalid,
  output logic         rf_tready,
  input  logic [127:0] rf_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rf_tlast,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [47:0]  rq_data,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic                reset_port;
  logic                reset_refill;
  logic                reset_search;

  // port buffer interfaces
  logic                stream_valid;
  logic [127:0]        stream_data;
  logic [1:0]          stream_user;
  logic                stream_ready;
  logic                result_valid;
  logic [63:0]         result_head;
  logic                result_ready;
  logic                refill_valid;
  logic [127:0]        refill_data;
  logic                refill_ready;
  logic                request_valid;
  logic [47:0]         request_data;
  logic                request_ready;

  // stream unit to refill unit
  logic                header_valid;
  logic [7:0]          header_block_x;
  logic [7:0]          header_block_y;
  logic [2:0][11:0]    header_pred_x;
  logic [2:0][11:0]    header_pred_y;
  logic                header_take;

  // stream unit to search unit
  logic                block_valid;
  logic [2:0]          block_slot;
  logic [7:0]          block_x;
  logic [7:0]          block_y;
  logic [2:0][11:0]    block_pred_x;
  logic [2:0][11:0]    block_pred_y;
  logic [15:0]         block_lambda;
  logic [2:0][15:0]    block_penalty;
  logic [3:0]          block_coarse_range_x;
  logic [2:0]          block_coarse_range_y;
  logic [3:0]          block_fine_range;
  logic [127:0]        block_quarter;
  logic                block_take;
  logic                slot_release;
  logic [2:0]          slot_release_id;
  logic                row_read;
  logic [2:0]          row_slot;
  logic [3:0]          row_index;
  logic [127:0]        row_data;
  logic                row_valid;
  logic                result_push;
  logic [63:0]         result_data;
  logic [2:0]          result_free;

  // refill unit to search unit
  logic [2:0]          quarter_ready;
  logic [2:0]          quarter_buffer;
  logic                quarter_read;
  logic [1:0]          quarter_ref;
  logic                quarter_select;
  logic [3:0]          quarter_row;
  logic [255:0]        quarter_data;
  logic                quarter_valid;
  logic [2:0]          coarse_done;
  logic [2:0][4:0]     coarse_qdx;
  logic [2:0][3:0]     coarse_qdy;
  logic                window_released;
  logic [2:0][3:0]     window_base;
  logic                fine_start;
  logic                fine_end;
  logic [2:0]          fine_read;
  logic [2:0][6:0]     fine_row;
  logic [2:0][3:0]     fine_slot;
  logic                fine_free;
  logic [2:0][383:0]   fine_data;
  logic [2:0]          fine_valid;
  logic [2:0]          fine_next_read;
  logic [2:0][6:0]     fine_next_row;
  logic [2:0][3:0]     fine_next_slot;
  logic [2:0]          underrun;

  // port registers
  // The stream buffer stays on the free clock, because its first beat after reset is taken while
  // the engine is still idle. The request and result data registers drive ports, which hold the
  // next beat in every free cycle, so they stay on the free clock too.
  stream_skid #(
    .WIDTH      (130),
    .GATE_SPARE (1'b0),
    .GATE_OUT   (1'b0)
  ) u_cb_buffer (
    .clk       (clk),
    .reset      (reset_port),
    .gate_reset (reset_refill),
    .scan_en    (scan_en),
    .in_valid  (cb_tvalid),
    .in_ready  (cb_tready),
    .in_data   ({cb_tuser, cb_tdata}),
    .out_valid (stream_valid),
    .out_ready (stream_ready),
    .out_data  ({stream_user, stream_data})
  );

  stream_skid #(
    .WIDTH (128)
  ) u_rf_buffer (
    .clk       (clk),
    .reset      (reset_port),
    .gate_reset (reset_refill),
    .scan_en    (scan_en),
    .in_valid  (rf_tvalid),
    .in_ready  (rf_tready),
    .in_data   (rf_tdata),
    .out_valid (refill_valid),
    .out_ready (refill_ready),
    .out_data  (refill_data)
  );

  stream_skid #(
    .WIDTH    (48),
    .GATE_OUT (1'b0)
  ) u_rq_buffer (
    .clk       (clk),
    .reset      (reset_port),
    .gate_reset (reset_refill),
    .scan_en    (scan_en),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   (request_data),
    .out_valid (rq_valid),
    .out_ready (rq_ready),
    .out_data  (rq_data)
  );

  stream_skid #(
    .WIDTH    (64),
    .GATE_OUT (1'b0)
  ) u_res_buffer (
    .clk       (clk),
    .reset      (reset_port),
    .gate_reset (reset_refill),
    .scan_en    (scan_en),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result_head),
    .out_valid (res_tvalid),
    .out_ready (res_tready),
    .out_data  (res_tdata)
  );

  // the scan chains are stitched in the layout, which replaces this tie
  assign scan_out = 16'd0;

  stream_unit u_stream (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .reset_port           (reset_port),
    .reset_refill         (reset_refill),
    .reset_search         (reset_search),
    .stream_valid         (stream_valid),
    .stream_data          (stream_data),
    .stream_user          (stream_user),
    .stream_ready         (stream_ready),
    .result_valid         (result_valid),
    .result_head          (result_head),
    .result_ready         (result_ready),
    .header_valid         (header_valid),
    .header_block_x       (header_block_x),
    .header_block_y       (header_block_y),
    .header_pred_x        (header_pred_x),
    .header_pred_y        (header_pred_y),
    .header_take          (header_take),
    .block_valid          (block_valid),
    .block_slot           (block_slot),
    .block_x              (block_x),
    .block_y              (block_y),
    .block_pred_x         (block_pred_x),
    .block_pred_y         (block_pred_y),
    .block_lambda         (block_lambda),
    .block_penalty        (block_penalty),
    .block_coarse_range_x (block_coarse_range_x),
    .block_coarse_range_y (block_coarse_range_y),
    .block_fine_range     (block_fine_range),
    .block_quarter        (block_quarter),
    .block_take           (block_take),
    .slot_release         (slot_release),
    .slot_release_id      (slot_release_id),
    .row_read             (row_read),
    .row_slot             (row_slot),
    .row_index            (row_index),
    .row_data             (row_data),
    .row_valid            (row_valid),
    .result_push          (result_push),
    .result_data          (result_data),
    .result_free          (result_free)
  );

  refill_unit u_refill (
    .clk             (clk),
    .reset_refill    (reset_refill),
    .scan_en         (scan_en),
    .refill_valid    (refill_valid),
    .refill_data     (refill_data),
    .refill_ready    (refill_ready),
    .request_valid   (request_valid),
    .request_data    (request_data),
    .request_ready   (request_ready),
    .header_valid    (header_valid),
    .header_block_x  (header_block_x),
    .header_block_y  (header_block_y),
    .header_pred_x   (header_pred_x),
    .header_pred_y   (header_pred_y),
    .header_take     (header_take),
    .quarter_ready   (quarter_ready),
    .quarter_buffer  (quarter_buffer),
    .quarter_read    (quarter_read),
    .quarter_ref     (quarter_ref),
    .quarter_select  (quarter_select),
    .quarter_row     (quarter_row),
    .quarter_data    (quarter_data),
    .quarter_valid   (quarter_valid),
    .coarse_done     (coarse_done),
    .coarse_qdx      (coarse_qdx),
    .coarse_qdy      (coarse_qdy),
    .window_released (window_released),
    .window_base     (window_base),
    .fine_start      (fine_start),
    .fine_end        (fine_end),
    .fine_read       (fine_read),
    .fine_row        (fine_row),
    .fine_slot       (fine_slot),
    .fine_free       (fine_free),
    .fine_data       (fine_data),
    .fine_valid      (fine_valid),
    .fine_next_read  (fine_next_read),
    .fine_next_row   (fine_next_row),
    .fine_next_slot  (fine_next_slot),
    .underrun        (underrun)
  );

  search_unit u_search (
    .clk                  (clk),
    .reset_search         (reset_search),
    .scan_en              (scan_en),
    .block_valid          (block_valid),
    .block_slot           (block_slot),
    .block_x              (block_x),
    .block_y              (block_y),
    .block_pred_x         (block_pred_x),
    .block_pred_y         (block_pred_y),
    .block_lambda         (block_lambda),
    .block_penalty        (block_penalty),
    .block_coarse_range_x (block_coarse_range_x),
    .block_coarse_range_y (block_coarse_range_y),
    .block_fine_range     (block_fine_range),
    .block_quarter        (block_quarter),
    .block_take           (block_take),
    .slot_release         (slot_release),
    .slot_release_id      (slot_release_id),
    .row_read             (row_read),
    .row_slot             (row_slot),
    .row_index            (row_index),
    .row_data             (row_data),
    .row_valid            (row_valid),
    .result_push          (result_push),
    .result_data          (result_data),
    .result_free          (result_free),
    .quarter_ready        (quarter_ready),
    .quarter_buffer       (quarter_buffer),
    .quarter_read         (quarter_read),
    .quarter_ref          (quarter_ref),
    .quarter_select       (quarter_select),
    .quarter_row          (quarter_row),
    .quarter_data         (quarter_data),
    .quarter_valid        (quarter_valid),
    .coarse_done          (coarse_done),
    .coarse_qdx           (coarse_qdx),
    .coarse_qdy           (coarse_qdy),
    .window_released      (window_released),
    .window_base          (window_base),
    .fine_start           (fine_start),
    .fine_end             (fine_end),
    .fine_read            (fine_read),
    .fine_row             (fine_row),
    .fine_slot            (fine_slot),
    .fine_free            (fine_free),
    .fine_data            (fine_data),
    .fine_valid           (fine_valid),
    .fine_next_read       (fine_next_read),
    .fine_next_row        (fine_next_row),
    .fine_next_slot       (fine_next_slot),
    .underrun             (underrun)
  );

endmodule
