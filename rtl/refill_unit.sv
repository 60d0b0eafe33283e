module refill_unit (
  input  logic                 clk,
  input  logic                 reset_refill,
  input  logic                 scan_en,

  input  logic                 header_valid,
  input  logic [7:0]           header_block_x,
  input  logic [7:0]           header_block_y,
  input  logic [2:0][11:0]     header_pred_x,
  input  logic [2:0][11:0]     header_pred_y,
  output logic                 header_take,

  output logic [2:0]           quarter_ready,
  output logic [2:0]           quarter_buffer,
  input  logic                 quarter_read,
  input  logic [1:0]           quarter_ref,
  input  logic                 quarter_select,
  input  logic [3:0]           quarter_row,
  output logic [255:0]         quarter_data,
  output logic                 quarter_valid,
  input  logic [2:0]           coarse_done,
  input  logic [2:0][4:0]      coarse_qdx,
  input  logic [2:0][3:0]      coarse_qdy,

  output logic                 window_released,
  output logic [2:0][3:0]      window_base,
  input  logic                 fine_start,
  input  logic                 fine_end,
  input  logic [2:0]           fine_read,
  input  logic [2:0][6:0]      fine_row,
  input  logic [2:0][3:0]      fine_slot,
  input  logic                 fine_free,
  output logic [2:0][383:0]    fine_data,
  output logic [2:0]           fine_valid,
  input  logic [2:0]           fine_next_read,
  input  logic [2:0][6:0]      fine_next_row,
  input  logic [2:0][3:0]      fine_next_slot,
  output logic [2:0]           underrun,

  input  logic                 refill_valid,
  input  logic [127:0]         refill_data,
  output logic                 refill_ready,
  output logic                 request_valid,
  output logic [47:0]          request_data,
  input  logic                 request_ready
);

  // requests
  logic            record_push;
  logic [2:0]      record_slide;
  logic [2:0]      record_second;
  logic [2:0][3:0] record_base;
  logic [2:0][5:0] record_first;
  logic            record_parity;
  logic            receiver_space;
  logic            tracker_space;
  logic            issue_done;

  refill_requester u_requester (
    .clk            (clk),
    .reset          (reset_refill),
    .header_valid   (header_valid),
    .header_block_x (header_block_x),
    .header_block_y (header_block_y),
    .header_pred_x  (header_pred_x),
    .header_pred_y  (header_pred_y),
    .header_take    (header_take),
    .coarse_done    (coarse_done),
    .coarse_qdx     (coarse_qdx),
    .coarse_qdy     (coarse_qdy),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_ready  (request_ready),
    .record_space   (receiver_space & tracker_space),
    .record_push    (record_push),
    .record_slide   (record_slide),
    .record_second  (record_second),
    .record_base    (record_base),
    .record_first   (record_first),
    .record_parity  (record_parity),
    .issue_done     (issue_done)
  );

  // refill beats
  logic [2:0] queue_space;
  logic [2:0] word_push;
  logic [1:0] word_bank;
  logic [7:0] word_address;
  logic       word_write;
  logic       word_marker;
  logic       word_second;
  logic       word_parity;
  logic       beat_decimate;
  logic [1:0] beat_ref;
  logic [6:0] beat_row;
  logic [3:0] beat_column;
  logic       beat_slide;
  logic       beat_parity;

  refill_receiver u_receiver (
    .clk           (clk),
    .reset         (reset_refill),
    .record_push   (record_push),
    .record_slide  (record_slide),
    .record_second (record_second),
    .record_base   (record_base),
    .record_first  (record_first),
    .record_space  (receiver_space),
    .refill_valid  (refill_valid),
    .refill_ready  (refill_ready),
    .fine_end      (fine_end),
    .fine_read     (fine_read[0]),
    .fine_free     (fine_free),
    .fine_row      (fine_row),
    .queue_space   (queue_space),
    .word_push     (word_push),
    .word_bank     (word_bank),
    .word_address  (word_address),
    .word_write    (word_write),
    .word_marker   (word_marker),
    .word_second   (word_second),
    .word_parity   (word_parity),
    .beat_decimate (beat_decimate),
    .beat_ref      (beat_ref),
    .beat_row      (beat_row),
    .beat_column   (beat_column),
    .beat_slide    (beat_slide),
    .beat_parity   (beat_parity)
  );

  // window release and underrun
  logic [2:0]      marker_written;
  logic [2:0]      second_written;
  logic [2:0]      second_parity;
  logic            fine_running;
  logic [2:0][3:0] running_base;
  logic            running_parity;
  logic [2:0][3:0] waiting_base;
  logic            waiting_parity;

  window_tracker u_tracker (
    .clk             (clk),
    .reset           (reset_refill),
    .record_push     (record_push),
    .record_second   (record_second),
    .record_base     (record_base),
    .record_first    (record_first),
    .record_parity   (record_parity),
    .record_space    (tracker_space),
    .issue_done      (issue_done),
    .marker_written  (marker_written),
    .second_written  (second_written),
    .second_parity   (second_parity),
    .fine_start      (fine_start),
    .fine_end        (fine_end),
    .fine_next_read  (fine_next_read),
    .fine_next_row   (fine_next_row),
    .fine_next_slot  (fine_next_slot),
    .window_released (window_released),
    .window_base     (window_base),
    .underrun        (underrun),
    .fine_running    (fine_running),
    .running_base    (running_base),
    .running_parity  (running_parity),
    .waiting_base    (waiting_base),
    .waiting_parity  (waiting_parity)
  );

  // full-pel windows
  logic [2:0][2:0]        window_read_enable;
  logic [2:0][2:0]        window_write_enable;
  logic [2:0][2:0][7:0]   window_address;
  logic [2:0][127:0]      window_write_data;
  logic [2:0][2:0][127:0] window_read_data;
  logic [2:0][2:0]        window_read_valid;

  for (genvar r = 0; r < 3; r++) begin : g_store
    window_store u_store (
      .clk               (clk),
      .reset             (reset_refill),
      .scan_en           (scan_en),
      .push              (word_push[r]),
      .push_data         (refill_data),
      .push_bank         (word_bank),
      .push_address      (word_address),
      .push_write        (word_write),
      .push_marker       (word_marker),
      .push_second       (word_second),
      .push_parity       (word_parity),
      .queue_space       (queue_space[r]),
      .marker_written    (marker_written[r]),
      .second_written    (second_written[r]),
      .second_parity     (second_parity[r]),
      .fine_next_read    (fine_next_read[r]),
      .fine_next_row     (fine_next_row[r]),
      .fine_next_slot    (fine_next_slot[r]),
      .stall_next        (|underrun),
      .fine_read         (fine_read[r]),
      .fine_row          (fine_row[r]),
      .fine_slot         (fine_slot[r]),
      .fine_data         (fine_data[r]),
      .fine_valid        (fine_valid[r]),
      .bank_read_enable  (window_read_enable[r]),
      .bank_write_enable (window_write_enable[r]),
      .bank_address      (window_address[r]),
      .bank_write_data   (window_write_data[r]),
      .bank_read_data    (window_read_data[r]),
      .coarse_done       (coarse_done[r]),
      .coarse_qdx        (coarse_qdx[r]),
      .coarse_qdy        (coarse_qdy[r]),
      .fine_end          (fine_end),
      .fine_running      (fine_running),
      .running_base      (running_base[r]),
      .running_parity    (running_parity),
      .waiting_base      (waiting_base[r]),
      .waiting_parity    (waiting_parity)
    );
  end

  sram_window u_window_ref0_bank0 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[0][0]),
    .write_enable (window_write_enable[0][0]),
    .address      (window_address[0][0]),
    .write_data   (window_write_data[0]),
    .read_data    (window_read_data[0][0]),
    .read_valid   (window_read_valid[0][0])
  );

  sram_window u_window_ref0_bank1 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[0][1]),
    .write_enable (window_write_enable[0][1]),
    .address      (window_address[0][1]),
    .write_data   (window_write_data[0]),
    .read_data    (window_read_data[0][1]),
    .read_valid   (window_read_valid[0][1])
  );

  sram_window u_window_ref0_bank2 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[0][2]),
    .write_enable (window_write_enable[0][2]),
    .address      (window_address[0][2]),
    .write_data   (window_write_data[0]),
    .read_data    (window_read_data[0][2]),
    .read_valid   (window_read_valid[0][2])
  );

  sram_window u_window_ref1_bank0 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[1][0]),
    .write_enable (window_write_enable[1][0]),
    .address      (window_address[1][0]),
    .write_data   (window_write_data[1]),
    .read_data    (window_read_data[1][0]),
    .read_valid   (window_read_valid[1][0])
  );

  sram_window u_window_ref1_bank1 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[1][1]),
    .write_enable (window_write_enable[1][1]),
    .address      (window_address[1][1]),
    .write_data   (window_write_data[1]),
    .read_data    (window_read_data[1][1]),
    .read_valid   (window_read_valid[1][1])
  );

  sram_window u_window_ref1_bank2 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[1][2]),
    .write_enable (window_write_enable[1][2]),
    .address      (window_address[1][2]),
    .write_data   (window_write_data[1]),
    .read_data    (window_read_data[1][2]),
    .read_valid   (window_read_valid[1][2])
  );

  sram_window u_window_ref2_bank0 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[2][0]),
    .write_enable (window_write_enable[2][0]),
    .address      (window_address[2][0]),
    .write_data   (window_write_data[2]),
    .read_data    (window_read_data[2][0]),
    .read_valid   (window_read_valid[2][0])
  );

  sram_window u_window_ref2_bank1 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[2][1]),
    .write_enable (window_write_enable[2][1]),
    .address      (window_address[2][1]),
    .write_data   (window_write_data[2]),
    .read_data    (window_read_data[2][1]),
    .read_valid   (window_read_valid[2][1])
  );

  sram_window u_window_ref2_bank2 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (window_read_enable[2][2]),
    .write_enable (window_write_enable[2][2]),
    .address      (window_address[2][2]),
    .write_data   (window_write_data[2]),
    .read_data    (window_read_data[2][2]),
    .read_valid   (window_read_valid[2][2])
  );

  // quarter windows
  logic [2:0]        quarter_read_enable;
  logic [2:0]        quarter_write_enable;
  logic [2:0][5:0]   quarter_address;
  logic [255:0]      quarter_write_data;
  logic [2:0][255:0] quarter_read_data;
  logic [2:0]        quarter_read_valid;

  quarter_builder u_quarter (
    .clk                (clk),
    .reset              (reset_refill),
    .scan_en            (scan_en),
    .beat_decimate      (beat_decimate),
    .beat_data          (refill_data),
    .beat_ref           (beat_ref),
    .beat_row           (beat_row),
    .beat_column        (beat_column),
    .beat_slide         (beat_slide),
    .beat_parity        (beat_parity),
    .quarter_read       (quarter_read),
    .quarter_ref        (quarter_ref),
    .quarter_select     (quarter_select),
    .quarter_row        (quarter_row),
    .quarter_data       (quarter_data),
    .quarter_valid      (quarter_valid),
    .coarse_done        (coarse_done),
    .quarter_ready      (quarter_ready),
    .quarter_buffer     (quarter_buffer),
    .macro_read_enable  (quarter_read_enable),
    .macro_write_enable (quarter_write_enable),
    .macro_address      (quarter_address),
    .macro_write_data   (quarter_write_data),
    .macro_read_data    (quarter_read_data),
    .macro_read_valid   (quarter_read_valid)
  );

  sram_quarter u_quarter_ref0 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (quarter_read_enable[0]),
    .write_enable (quarter_write_enable[0]),
    .address      (quarter_address[0]),
    .write_data   (quarter_write_data),
    .read_data    (quarter_read_data[0]),
    .read_valid   (quarter_read_valid[0])
  );

  sram_quarter u_quarter_ref1 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (quarter_read_enable[1]),
    .write_enable (quarter_write_enable[1]),
    .address      (quarter_address[1]),
    .write_data   (quarter_write_data),
    .read_data    (quarter_read_data[1]),
    .read_valid   (quarter_read_valid[1])
  );

  sram_quarter u_quarter_ref2 (
    .clk          (clk),
    .reset        (reset_refill),
    .scan_en      (scan_en),
    .read_enable  (quarter_read_enable[2]),
    .write_enable (quarter_write_enable[2]),
    .address      (quarter_address[2]),
    .write_data   (quarter_write_data),
    .read_data    (quarter_read_data[2]),
    .read_valid   (quarter_read_valid[2])
  );

  // delivered data come from a macro read
  for (genvar r = 0; r < 3; r++) begin : g_check
    fine_read_done: assert property (@(posedge clk) disable iff (reset_refill !== 1'b0)
      fine_valid[r] |-> &window_read_valid[r]);
  end

endmodule
