`timescale 1ns/1ps

module load_rate #(
  parameter string GROUP = "",
  parameter string CONDITION = "",
  parameter int    REGISTERS = 0
) (
  input logic clock,
  input logic load_clock,
  input logic load
);

  longint cycles = 0;
  longint loads = 0;

  always @(posedge clock) begin
    cycles++;
  end

  // an unknown condition in the first cycles of reset counts as no load
  always @(posedge load_clock) begin
    if (load === 1'b1) begin
      loads++;
    end
  end

  final begin
    $display("RATE %m %s registers %0d on %s cycles %0d loads %0d", GROUP, REGISTERS, CONDITION, cycles, loads);
  end

endmodule

// resets of the units
bind colobus_me load_rate #(.GROUP("reset_port"), .CONDITION("reset_port")) u_rate_reset_port (
  .clock (clk), .load_clock (clk), .load (reset_port)
);

bind colobus_me load_rate #(.GROUP("reset_refill"), .CONDITION("reset_refill")) u_rate_reset_refill (
  .clock (clk), .load_clock (clk), .load (reset_refill)
);

bind colobus_me load_rate #(.GROUP("reset_search"), .CONDITION("reset_search")) u_rate_reset_search (
  .clock (clk), .load_clock (clk), .load (reset_search)
);

// sram capture registers and macro access
bind sram_window load_rate #(.GROUP("read_data"), .CONDITION("read_pending"), .REGISTERS($bits(read_data))) u_rate_capture (
  .clock (clk), .load_clock (clk), .load (read_pending)
);

bind sram_window load_rate #(.GROUP("u_macro"), .CONDITION("ce_in")) u_rate_macro (
  .clock (clk), .load_clock (clk), .load (read_enable | write_enable)
);

bind sram_quarter load_rate #(.GROUP("read_data"), .CONDITION("read_pending"), .REGISTERS($bits(read_data))) u_rate_capture (
  .clock (clk), .load_clock (clk), .load (read_pending)
);

bind sram_quarter load_rate #(.GROUP("u_macro"), .CONDITION("ce_in")) u_rate_macro (
  .clock (clk), .load_clock (clk), .load (read_enable | write_enable)
);

bind sram_block load_rate #(.GROUP("read_data"), .CONDITION("read_pending"), .REGISTERS($bits(read_data))) u_rate_capture (
  .clock (clk), .load_clock (clk), .load (read_pending)
);

bind sram_block load_rate #(.GROUP("u_macro"), .CONDITION("ce_in")) u_rate_macro (
  .clock (clk), .load_clock (clk), .load (read_enable | write_enable)
);

// read skids
bind read_skid load_rate #(.GROUP("head+tail"), .CONDITION("push|pop"), .REGISTERS($bits(head) + $bits(tail))) u_rate_data (
  .clock (clk), .load_clock (clk), .load (push | pop)
);

bind read_skid load_rate #(.GROUP("head+tail"), .CONDITION("in_valid|count!=0"), .REGISTERS($bits(head) + $bits(tail))) u_rate_held (
  .clock (clk), .load_clock (clk), .load (in_valid | (count != 2'd0))
);

// block record, fine parameters by parity and coarse winners
bind search_unit load_rate #(
  .GROUP     ("record_*"),
  .CONDITION ("block_take"),
  .REGISTERS ($bits(record_slot) + $bits(record_x) + $bits(record_y) + $bits(record_pred_x) + $bits(record_pred_y)
              + $bits(record_lambda) + $bits(record_penalty) + $bits(record_range_x) + $bits(record_range_y)
              + $bits(record_fine_range) + $bits(record_quarter))
) u_rate_record (
  .clock (clk), .load_clock (clk), .load (block_take)
);

bind search_unit load_rate #(
  .GROUP     ("fine_*[0]"),
  .CONDITION ("start_taken&start_parity==0"),
  .REGISTERS (($bits(fine_x) + $bits(fine_y) + $bits(fine_lambda) + $bits(fine_range) + $bits(fine_offset_x)
               + $bits(fine_offset_y) + $bits(fine_center_x) + $bits(fine_center_y) + $bits(fine_penalty)) / 2)
) u_rate_fine_even (
  .clock (clk), .load_clock (clk), .load (start_taken & ~start_parity)
);

bind search_unit load_rate #(
  .GROUP     ("fine_*[1]"),
  .CONDITION ("start_taken&start_parity==1"),
  .REGISTERS (($bits(fine_x) + $bits(fine_y) + $bits(fine_lambda) + $bits(fine_range) + $bits(fine_offset_x)
               + $bits(fine_offset_y) + $bits(fine_center_x) + $bits(fine_center_y) + $bits(fine_penalty)) / 2)
) u_rate_fine_odd (
  .clock (clk), .load_clock (clk), .load (start_taken & start_parity)
);

bind search_unit load_rate #(
  .GROUP     ("coarse_qdx+coarse_qdy"),
  .CONDITION ("coarse_result"),
  .REGISTERS ($bits(coarse_qdx) + $bits(coarse_qdy))
) u_rate_winner (
  .clock (clk), .load_clock (clk), .load (coarse_result)
);

// quarter builder stages
bind quarter_builder load_rate #(
  .GROUP     ("held_*"),
  .CONDITION ("beat_decimate"),
  .REGISTERS ($bits(held_data) + $bits(held_ref) + $bits(held_row) + $bits(held_column) + $bits(held_slide)
              + $bits(held_parity))
) u_rate_held (
  .clock (clk), .load_clock (clk), .load (beat_decimate)
);

bind quarter_builder load_rate #(
  .GROUP     ("pair_*"),
  .CONDITION ("pair_valid"),
  .REGISTERS ($bits(pair_sum) + $bits(pair_ref) + $bits(pair_column) + $bits(pair_first) + $bits(pair_complete)
              + $bits(pair_quarter_row) + $bits(pair_slide) + $bits(pair_parity))
) u_rate_pair (
  .clock (clk), .load_clock (clk), .load (pair_valid)
);

bind quarter_builder load_rate #(
  .GROUP     ("pair_*"),
  .CONDITION ("held_decimate"),
  .REGISTERS ($bits(pair_sum) + $bits(pair_ref) + $bits(pair_column) + $bits(pair_first) + $bits(pair_complete)
              + $bits(pair_quarter_row) + $bits(pair_slide) + $bits(pair_parity))
) u_rate_pair_beat (
  .clock (clk), .load_clock (clk), .load (held_decimate)
);

bind quarter_builder load_rate #(
  .GROUP     ("sum_*"),
  .CONDITION ("sum_valid"),
  .REGISTERS ($bits(sum_group) + $bits(sum_ref) + $bits(sum_column) + $bits(sum_first) + $bits(sum_complete)
              + $bits(sum_quarter_row) + $bits(sum_slide) + $bits(sum_parity))
) u_rate_sum (
  .clock (clk), .load_clock (clk), .load (sum_valid)
);

bind quarter_builder load_rate #(
  .GROUP     ("sum_*"),
  .CONDITION ("pair_valid"),
  .REGISTERS ($bits(sum_group) + $bits(sum_ref) + $bits(sum_column) + $bits(sum_first) + $bits(sum_complete)
              + $bits(sum_quarter_row) + $bits(sum_slide) + $bits(sum_parity))
) u_rate_sum_pair (
  .clock (clk), .load_clock (clk), .load (pair_valid)
);

bind quarter_builder load_rate #(
  .GROUP     ("moved_*"),
  .CONDITION ("moved_valid"),
  .REGISTERS ($bits(moved_group) + $bits(moved_ref) + $bits(moved_column) + $bits(moved_first)
              + $bits(moved_complete) + $bits(moved_quarter_row) + $bits(moved_slide) + $bits(moved_parity))
) u_rate_moved (
  .clock (clk), .load_clock (clk), .load (moved_valid)
);

bind quarter_builder load_rate #(
  .GROUP     ("moved_*"),
  .CONDITION ("sum_valid"),
  .REGISTERS ($bits(moved_group) + $bits(moved_ref) + $bits(moved_column) + $bits(moved_first)
              + $bits(moved_complete) + $bits(moved_quarter_row) + $bits(moved_slide) + $bits(moved_parity))
) u_rate_moved_sum (
  .clock (clk), .load_clock (clk), .load (sum_valid)
);

bind quarter_builder load_rate #(.GROUP("accumulator"), .CONDITION("moved_valid"), .REGISTERS($bits(accumulator))) u_rate_accumulator (
  .clock (clk), .load_clock (clk), .load (moved_valid)
);

bind quarter_builder load_rate #(
  .GROUP     ("done_*"),
  .CONDITION ("row_done"),
  .REGISTERS ($bits(done_ref) + $bits(done_quarter_row) + $bits(done_slide) + $bits(done_parity))
) u_rate_done (
  .clock (clk), .load_clock (clk), .load (row_done)
);

bind quarter_builder load_rate #(
  .GROUP     ("done_*"),
  .CONDITION ("moved_valid"),
  .REGISTERS ($bits(done_ref) + $bits(done_quarter_row) + $bits(done_slide) + $bits(done_parity))
) u_rate_done_moved (
  .clock (clk), .load_clock (clk), .load (moved_valid)
);

bind quarter_builder load_rate #(.GROUP("macro_write_data"), .CONDITION("row_done"), .REGISTERS($bits(macro_write_data))) u_rate_write (
  .clock (clk), .load_clock (clk), .load (row_done)
);

// port buffers, by present enable and by loads that are read later
bind stream_skid load_rate #(.GROUP("spare_data"), .CONDITION("!spare_valid"), .REGISTERS($bits(spare_data))) u_rate_spare (
  .clock (clk), .load_clock (clk), .load (~spare_valid)
);

bind stream_skid load_rate #(.GROUP("spare_data"), .CONDITION("in_fire&!out_free"), .REGISTERS($bits(spare_data))) u_rate_spare_used (
  .clock (clk), .load_clock (clk), .load (in_fire & ~out_free)
);

bind stream_skid load_rate #(.GROUP("spare_data"), .CONDITION("in_fire&!spare_valid"), .REGISTERS($bits(spare_data))) u_rate_spare_taken (
  .clock (clk), .load_clock (clk), .load (in_fire & ~spare_valid)
);

bind stream_skid load_rate #(.GROUP("out_data"), .CONDITION("out_free"), .REGISTERS($bits(out_data))) u_rate_out (
  .clock (clk), .load_clock (clk), .load (out_free)
);

bind stream_skid load_rate #(.GROUP("out_data"), .CONDITION("out_free&(spare_valid|in_fire)"), .REGISTERS($bits(out_data))) u_rate_out_used (
  .clock (clk), .load_clock (clk), .load (out_free & (spare_valid | in_fire))
);

// window and current rows, counted at the edges of the lane clock, which they loaded on in release 1.1
bind sad_array load_rate #(.GROUP("window_a+window_b"), .CONDITION("window_advance"), .REGISTERS($bits(window_a) + $bits(window_b))) u_rate_window (
  .clock (clk), .load_clock (lane_clk), .load (window_advance)
);

bind sad_array load_rate #(.GROUP("current_a+current_b"), .CONDITION("current_load"), .REGISTERS($bits(current_a) + $bits(current_b))) u_rate_current (
  .clock (clk), .load_clock (lane_clk), .load (current_load)
);

// refill window stores outside the write queue
bind window_store load_rate #(.GROUP("bank_write_data+write_address"), .CONDITION("head_valid"), .REGISTERS($bits(bank_write_data) + $bits(write_address))) u_rate_write (
  .clock (clk), .load_clock (clk), .load (head_valid)
);

bind window_store load_rate #(.GROUP("bank_write_data+write_address"), .CONDITION("write_next"), .REGISTERS($bits(bank_write_data) + $bits(write_address))) u_rate_write_used (
  .clock (clk), .load_clock (clk), .load (write_next)
);

bind window_store load_rate #(.GROUP("read_bank_address"), .CONDITION("read_next"), .REGISTERS($bits(read_bank_address))) u_rate_read (
  .clock (clk), .load_clock (clk), .load (read_next)
);

// result queue, current-block decimation and request origins
bind result_queue load_rate #(.GROUP("entries"), .CONDITION("result_push"), .REGISTERS($bits(entries))) u_rate_entries (
  .clock (clk), .load_clock (clk), .load (result_push)
);

bind block_decimator load_rate #(.GROUP("row_sum+sum_row"), .CONDITION("read_return"), .REGISTERS($bits(row_sum) + $bits(sum_row))) u_rate_row (
  .clock (clk), .load_clock (clk), .load (read_return)
);

bind block_decimator load_rate #(.GROUP("group_sum"), .CONDITION("sum_valid"), .REGISTERS($bits(group_sum))) u_rate_group (
  .clock (clk), .load_clock (clk), .load (sum_valid)
);

bind block_decimator load_rate #(.GROUP("quarter"), .CONDITION("group_end"), .REGISTERS($bits(quarter))) u_rate_quarter (
  .clock (clk), .load_clock (clk), .load (group_end)
);

bind refill_requester load_rate #(.GROUP("new_x+new_y"), .CONDITION("header_take"), .REGISTERS($bits(new_x) + $bits(new_y))) u_rate_new (
  .clock (clk), .load_clock (clk), .load (header_take)
);

bind refill_requester load_rate #(
  .GROUP     ("origin_x+origin_y+slide+second+base"),
  .CONDITION ("record_push"),
  .REGISTERS ($bits(origin_x) + $bits(origin_y) + $bits(slide) + $bits(second) + $bits(base))
) u_rate_origin (
  .clock (clk), .load_clock (clk), .load (record_push)
);
