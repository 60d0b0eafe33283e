module coarse_array #(
  parameter int LANES = 16,
  localparam int STEP_LIMIT = 116 / LANES,
  localparam int READS = (29 + STEP_LIMIT - 1) / STEP_LIMIT,
  localparam int DRAIN_STEPS = (29 + READS - 1) / READS
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              stall,
  input  logic              scan_en,
  input  logic              block_start,
  input  logic [127:0]      block_quarter,
  input  logic [2:0][11:0]  pred_x,
  input  logic [2:0][11:0]  pred_y,
  input  logic [15:0]       lambda,
  input  logic [3:0]        range_x,
  input  logic [2:0]        range_y,
  input  logic [2:0]        quarter_ready,
  input  logic [2:0]        quarter_buffer,
  output logic              quarter_read,
  output logic [1:0]        quarter_ref,
  output logic              quarter_select,
  output logic [3:0]        quarter_row,
  input  logic [255:0]      quarter_data,
  input  logic              quarter_valid,
  output logic              done,
  output logic [1:0]        done_ref,
  output logic [4:0]        done_qdx,
  output logic [3:0]        done_qdy
);

  // references of the block not yet started, taken as their quarter windows complete
  logic [2:0] pending;
  logic [2:0] startable;
  logic       start;
  logic [1:0] start_ref;
  logic       parity;
  logic [1:0] pass_ref;
  logic       pass_buffer;

  logic       sequence_valid;
  logic       sequence_first;
  logic       sequence_last;
  logic [4:0] sequence_base;
  logic [3:0] sequence_step;
  logic [1:0] sequence_row;
  logic       sequence_advance;
  logic       sequence_load;
  logic [1:0] sequence_load_row;
  logic [3:0] sequence_load_offset;
  logic       sequence_finishing;

  assign startable = pending & quarter_ready;
  assign start = (|startable) & (~sequence_valid | sequence_finishing) & ~stall;
  assign start_ref = startable[0] ? 2'd0 : (startable[1] ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 3'b000;
      parity <= 1'b0;
    end else if (~stall) begin
      if (block_start) begin
        pending <= 3'b111;
      end else if (start) begin
        pending[start_ref] <= 1'b0;
      end
      if (start) begin
        parity <= ~parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_ref <= start_ref;
      pass_buffer <= quarter_buffer[start_ref];
    end
  end

  pass_sequencer #(
    .POSITIONS (29),
    .LANES     (LANES),
    .ROWS      (4),
    .STEPS     (13)
  ) u_sequencer (
    .clk         (clk),
    .reset       (reset),
    .enable      (~stall),
    .start       (start),
    .valid       (sequence_valid),
    .first       (sequence_first),
    .last        (sequence_last),
    .base        (sequence_base),
    .step        (sequence_step),
    .row         (sequence_row),
    .advance     (sequence_advance),
    .load        (sequence_load),
    .load_row    (sequence_load_row),
    .load_offset (sequence_load_offset),
    .finishing   (sequence_finishing)
  );

  // records on their way to the array: the quarter read leaves at the second stage
  logic [2:0]       record_valid;
  logic [2:0]       record_first;
  logic [2:0]       record_last;
  logic [2:0][4:0]  record_base;
  logic [2:0][3:0]  record_step;
  logic [2:0][1:0]  record_row;
  logic [2:0]       record_advance;
  logic [2:0]       record_load;
  logic [1:0][3:0]  record_quarter_row;
  logic [4:0][1:0]  record_load_row;
  logic [2:0][2:0]  record_tag;
  logic [1:0]       record_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 3'b000;
      record_quarter_row <= '0;
      record_tag <= '0;
      record_buffer <= 2'b00;
    end else if (~stall) begin
      record_valid <= {record_valid[1:0], sequence_valid};
      record_quarter_row <= {record_quarter_row[0], sequence_load_offset};
      record_tag <= {record_tag[1:0], {pass_ref, parity}};
      record_buffer <= {record_buffer[0], pass_buffer};
    end
  end

  always_ff @(posedge clk) begin
    if (~stall) begin
      record_first <= {record_first[1:0], sequence_first};
      record_last <= {record_last[1:0], sequence_last};
      record_base <= {record_base[1:0], sequence_base};
      record_step <= {record_step[1:0], sequence_step};
      record_row <= {record_row[1:0], sequence_row};
      record_advance <= {record_advance[1:0], sequence_advance};
      record_load <= {record_load[1:0], sequence_load};
      record_load_row <= {record_load_row[3:0], sequence_load_row};
    end
  end

  assign quarter_read = record_valid[1] & record_load[1] & ~stall;
  assign quarter_ref = record_tag[1][2:1];
  assign quarter_select = record_buffer[1];
  assign quarter_row = record_quarter_row[1];

  // array and cost evaluation under one clock gate
  logic         array_clk;
  logic         array_busy;
  logic         select_busy;
  logic         row_due;
  logic         row_valid;
  logic [255:0] row_data;
  logic         window_load;
  logic [31:0]  current_data;

  // activity is registered on the free clock and lags by a cycle, which only adds one idle edge
  logic active;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= array_busy | select_busy;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (((record_valid[2] | active) & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  read_skid #(
    .WIDTH (256)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .stall     (stall),
    .scan_en   (scan_en),
    .read      (quarter_read),
    .in_valid  (quarter_valid),
    .in_data   (quarter_data),
    .out_due   (row_due),
    .out_valid (row_valid),
    .out_data  (row_data)
  );

  a_window_present: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(window_load & ~stall & ~(row_due & row_valid)));
  assign current_data = block_quarter[32 * record_load_row[4] +: 32];

  logic                   drain_valid;
  logic                   drain_first;
  logic                   drain_last;
  logic [3:0]             drain_step;
  logic [2:0]             drain_tag;
  logic [READS-1:0][11:0] drain_value;
  logic [READS-1:0][4:0]  drain_position;
  logic [READS-1:0]       drain_mask;

  sad_array #(
    .POSITIONS   (29),
    .LANES       (LANES),
    .PELS        (4),
    .ROWS        (4),
    .STEPS       (13),
    .READS       (READS),
    .DRAIN_STEPS (DRAIN_STEPS),
    .ACC_WIDTH   (12),
    .TAG_WIDTH   (3)
  ) u_array (
    .clk            (clk),
    .lane_clk       (array_clk),
    .reset          (reset),
    .stall          (stall),
    .scan_en        (scan_en),
    .in_valid       (record_valid[2]),
    .in_first       (record_first[2]),
    .in_last        (record_last[2]),
    .in_base        (record_base[2]),
    .in_step        (record_step[2]),
    .in_row         (record_row[2]),
    .in_advance     (record_advance[2]),
    .in_load        (record_load[2]),
    .in_tag         (record_tag[2]),
    .window_data    (row_data),
    .window_load    (window_load),
    .current_data   (current_data),
    .busy           (array_busy),
    .drain_valid    (drain_valid),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_step     (drain_step),
    .drain_tag      (drain_tag),
    .drain_value    (drain_value),
    .drain_position (drain_position),
    .drain_mask     (drain_mask)
  );

  logic select_done;

  coarse_select #(
    .READS (READS)
  ) u_select (
    .clk            (array_clk),
    .reset          (reset),
    .drain_valid    (drain_valid),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_step     (drain_step),
    .drain_ref      (drain_tag[2:1]),
    .drain_value    (drain_value),
    .drain_position (drain_position),
    .drain_mask     (drain_mask),
    .pred_x         (pred_x),
    .pred_y         (pred_y),
    .lambda         (lambda),
    .range_x        (range_x),
    .range_y        (range_y),
    .busy           (select_busy),
    .done           (select_done),
    .done_ref       (done_ref),
    .done_qdx       (done_qdx),
    .done_qdy       (done_qdy)
  );

  assign done = select_done & ~stall;

endmodule
