module search_unit
  import colobus_me_pkg::*;
#(
  parameter int LANES = FINE_LANES
) (
  input  logic                clk,
  input  logic                reset_search,
  input  logic                scan_en,

  input  logic                block_valid,
  input  logic [2:0]          block_slot,
  input  logic [7:0]          block_x,
  input  logic [7:0]          block_y,
  input  logic [2:0][11:0]    block_pred_x,
  input  logic [2:0][11:0]    block_pred_y,
  input  logic [15:0]         block_lambda,
  input  logic [2:0][15:0]    block_penalty,
  input  logic [3:0]          block_coarse_range_x,
  input  logic [2:0]          block_coarse_range_y,
  input  logic [3:0]          block_fine_range,
  input  logic [127:0]        block_quarter,
  output logic                block_take,
  output logic                slot_release,
  output logic [2:0]          slot_release_id,
  output logic                row_read,
  output logic [2:0]          row_slot,
  output logic [3:0]          row_index,
  input  logic [127:0]        row_data,
  input  logic                row_valid,
  output logic                result_push,
  output logic [63:0]         result_data,
  input  logic [2:0]          result_free,

  input  logic [2:0]          quarter_ready,
  input  logic [2:0]          quarter_buffer,
  output logic                quarter_read,
  output logic [1:0]          quarter_ref,
  output logic                quarter_select,
  output logic [3:0]          quarter_row,
  input  logic [255:0]        quarter_data,
  input  logic                quarter_valid,
  output logic [2:0]          coarse_done,
  output logic [2:0][4:0]     coarse_qdx,
  output logic [2:0][3:0]     coarse_qdy,
  input  logic                window_released,
  input  logic [2:0][3:0]     window_base,
  output logic                fine_start,
  output logic                fine_end,
  output logic [2:0]          fine_read,
  output logic [2:0][6:0]     fine_row,
  output logic [2:0][3:0]     fine_slot,
  output logic                fine_free,
  input  logic [2:0][383:0]   fine_data,
  input  logic [2:0]          fine_valid,
  output logic [2:0]          fine_next_read,
  output logic [2:0][6:0]     fine_next_row,
  output logic [2:0][3:0]     fine_next_slot,
  input  logic [2:0]          underrun
);

  logic [2:0] stall_fine;
  logic       stall_coarse;
  logic       stall_broadcast;
  logic       stall_pass;
  logic       stall_decision;
  logic       result_due;

  stall_control u_stall (
    .clk             (clk),
    .reset_search    (reset_search),
    .underrun        (underrun),
    .result_due      (result_due),
    .result_push     (result_push),
    .result_free     (result_free),
    .stall_fine      (stall_fine),
    .stall_coarse    (stall_coarse),
    .stall_broadcast (stall_broadcast),
    .stall_pass      (stall_pass),
    .stall_decision  (stall_decision)
  );

  // block record for the coarse search, held until the fine search takes it
  logic              coarse_full;
  logic [2:0]        coarse_finished;
  logic [2:0]        record_slot;
  logic [7:0]        record_x;
  logic [7:0]        record_y;
  logic [2:0][11:0]  record_pred_x;
  logic [2:0][11:0]  record_pred_y;
  logic [15:0]       record_lambda;
  logic [2:0][15:0]  record_penalty;
  logic [3:0]        record_range_x;
  logic [2:0]        record_range_y;
  logic [3:0]        record_fine_range;
  logic [127:0]      record_quarter;

  logic              start_taken;
  logic              start_parity;
  logic              coarse_result;
  logic [1:0]        coarse_result_ref;
  logic [4:0]        coarse_result_qdx;
  logic [3:0]        coarse_result_qdy;

  assign block_take = block_valid & ~coarse_full & ~stall_coarse & ~reset_search;

  always_ff @(posedge clk) begin
    if (reset_search) begin
      coarse_full <= 1'b0;
      coarse_finished <= 3'b000;
    end else begin
      if (block_take) begin
        coarse_full <= 1'b1;
        coarse_finished <= 3'b000;
      end else if (start_taken) begin
        coarse_full <= 1'b0;
      end
      if (coarse_result) begin
        coarse_finished[coarse_result_ref] <= 1'b1;
      end
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (block_take | reset_search),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (block_take) begin
      record_slot <= block_slot;
      record_x <= block_x;
      record_y <= block_y;
      record_pred_x <= block_pred_x;
      record_pred_y <= block_pred_y;
      record_lambda <= block_lambda;
      record_penalty <= block_penalty;
      record_range_x <= block_coarse_range_x;
      record_range_y <= block_coarse_range_y;
      record_fine_range <= block_fine_range;
      record_quarter <= block_quarter;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_search) begin
      coarse_qdx <= '0;
      coarse_qdy <= '0;
    end else if (coarse_result) begin
      coarse_qdx[coarse_result_ref] <= coarse_result_qdx;
      coarse_qdy[coarse_result_ref] <= coarse_result_qdy;
    end
  end

  // the winner registers are loaded with the result, so the pulse follows one cycle later
  always_ff @(posedge clk) begin
    if (reset_search) begin
      coarse_done <= 3'b000;
    end else begin
      coarse_done <= 3'b000;
      coarse_done[coarse_result_ref] <= coarse_result;
    end
  end

  coarse_array #(
    .LANES (2 * LANES)
  ) u_coarse (
    .clk            (clk),
    .reset          (reset_search),
    .stall          (stall_coarse),
    .scan_en        (scan_en),
    .block_start    (block_take),
    .block_quarter  (record_quarter),
    .pred_x         (record_pred_x),
    .pred_y         (record_pred_y),
    .lambda         (record_lambda),
    .range_x        (record_range_x),
    .range_y        (record_range_y),
    .quarter_ready  (quarter_ready),
    .quarter_buffer (quarter_buffer),
    .quarter_read   (quarter_read),
    .quarter_ref    (quarter_ref),
    .quarter_select (quarter_select),
    .quarter_row    (quarter_row),
    .quarter_data   (quarter_data),
    .quarter_valid  (quarter_valid),
    .done           (coarse_result),
    .done_ref       (coarse_result_ref),
    .done_qdx       (coarse_result_qdx),
    .done_qdy       (coarse_result_qdy)
  );

  // fine pass control and the parameters of the two passes that can be in flight
  logic             pass_valid;
  logic             pass_first;
  logic             pass_last;
  logic [4:0]       pass_base;
  logic [4:0]       pass_step;
  logic [3:0]       pass_row;
  logic             pass_advance;
  logic             pass_load;
  logic             pass_parity;
  logic [2:0][1:0]  window_offset;

  fine_control #(
    .LANES (LANES)
  ) u_control (
    .clk             (clk),
    .reset           (reset_search),
    .stall           (stall_pass),
    .pass_ready      (coarse_full & (&coarse_finished)),
    .window_released (window_released),
    .window_base     (window_base),
    .qdx             (coarse_qdx),
    .qdy             (coarse_qdy),
    .block_slot      (record_slot),
    .start_taken     (start_taken),
    .start_parity    (start_parity),
    .fine_start      (fine_start),
    .fine_end        (fine_end),
    .row_read        (row_read),
    .row_slot        (row_slot),
    .row_index       (row_index),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .fine_read       (fine_read),
    .fine_row        (fine_row),
    .fine_slot       (fine_slot),
    .fine_free       (fine_free),
    .fine_next_read  (fine_next_read),
    .fine_next_row   (fine_next_row),
    .fine_next_slot  (fine_next_slot),
    .pass_valid      (pass_valid),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .pass_base       (pass_base),
    .pass_step       (pass_step),
    .pass_row        (pass_row),
    .pass_advance    (pass_advance),
    .pass_load       (pass_load),
    .pass_parity     (pass_parity),
    .window_offset   (window_offset)
  );

  logic [1:0][7:0]        fine_x;
  logic [1:0][7:0]        fine_y;
  logic [1:0][15:0]       fine_lambda;
  logic [1:0][3:0]        fine_range;
  logic [2:0][1:0][7:0]   fine_offset_x;
  logic [2:0][1:0][7:0]   fine_offset_y;
  logic [2:0][1:0][12:0]  fine_center_x;
  logic [2:0][1:0][12:0]  fine_center_y;
  logic [2:0][1:0][15:0]  fine_penalty;
  logic [2:0][7:0]        start_offset_x;
  logic [2:0][7:0]        start_offset_y;

  // offsets of the fine position (0, 0) from the predictor, and its vector
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      start_offset_x[r] = 8'(signed'(coarse_qdx[r])) * 8'd4 - 8'd8;
      start_offset_y[r] = 8'(signed'(coarse_qdy[r])) * 8'd4 - 8'd8;
    end
  end

  // parameters of each parity
  for (genvar p = 0; p < 2; p++) begin : parameters
    logic parameter_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((start_taken & (start_parity == 1'(p))) | reset_search),
      .test_enable (scan_en),
      .gated_clk   (parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
      if (start_taken & (start_parity == 1'(p))) begin
        fine_x[p] <= record_x;
        fine_y[p] <= record_y;
        fine_lambda[p] <= record_lambda;
        fine_range[p] <= record_fine_range;
        fine_offset_x[0][p] <= start_offset_x[0];
        fine_offset_x[1][p] <= start_offset_x[1];
        fine_offset_x[2][p] <= start_offset_x[2];
        fine_offset_y[0][p] <= start_offset_y[0];
        fine_offset_y[1][p] <= start_offset_y[1];
        fine_offset_y[2][p] <= start_offset_y[2];
        fine_center_x[0][p] <= 13'(signed'(record_pred_x[0])) + 13'(signed'(start_offset_x[0]));
        fine_center_x[1][p] <= 13'(signed'(record_pred_x[1])) + 13'(signed'(start_offset_x[1]));
        fine_center_x[2][p] <= 13'(signed'(record_pred_x[2])) + 13'(signed'(start_offset_x[2]));
        fine_center_y[0][p] <= 13'(signed'(record_pred_y[0])) + 13'(signed'(start_offset_y[0]));
        fine_center_y[1][p] <= 13'(signed'(record_pred_y[1])) + 13'(signed'(start_offset_y[1]));
        fine_center_y[2][p] <= 13'(signed'(record_pred_y[2])) + 13'(signed'(start_offset_y[2]));
        fine_penalty[0][p] <= record_penalty[0];
        fine_penalty[1][p] <= record_penalty[1];
        fine_penalty[2][p] <= record_penalty[2];
      end
    end
  end

  logic [127:0]     current_data;

  row_broadcast u_broadcast (
    .clk          (clk),
    .reset        (reset_search),
    .stall        (stall_broadcast),
    .scan_en      (scan_en),
    .row_read     (row_read),
    .row_data     (row_data),
    .row_valid    (row_valid),
    .current_data (current_data)
  );

  logic [2:0]        winner_valid;
  logic [2:0]        winner_parity;
  logic [2:0][17:0]  winner_cost;
  logic [2:0][12:0]  winner_mv_x;
  logic [2:0][12:0]  winner_mv_y;

  for (genvar r = 0; r < 3; r++) begin : group
    fine_group #(
      .LANES (LANES)
    ) u_group (
      .clk            (clk),
      .reset          (reset_search),
      .stall          (stall_fine[r]),
      .scan_en        (scan_en),
      .pass_valid     (pass_valid),
      .pass_first     (pass_first),
      .pass_last      (pass_last),
      .pass_base      (pass_base),
      .pass_step      (pass_step),
      .pass_row       (pass_row),
      .pass_advance   (pass_advance),
      .pass_load      (pass_load),
      .pass_parity    (pass_parity),
      .window_offset  (window_offset[r]),
      .fine_read      (fine_read[r]),
      .fine_data      (fine_data[r]),
      .fine_valid     (fine_valid[r]),
      .current_data   (current_data),
      .offset_x       (fine_offset_x[r]),
      .offset_y       (fine_offset_y[r]),
      .center_x       (fine_center_x[r]),
      .center_y       (fine_center_y[r]),
      .lambda         (fine_lambda),
      .penalty        (fine_penalty[r]),
      .fine_range     (fine_range),
      .winner_valid   (winner_valid[r]),
      .winner_parity  (winner_parity[r]),
      .winner_cost    (winner_cost[r]),
      .winner_mv_x    (winner_mv_x[r]),
      .winner_mv_y    (winner_mv_y[r])
    );
  end

  decision u_decision (
    .clk           (clk),
    .reset         (reset_search),
    .stall         (stall_decision),
    .winner_valid  (winner_valid[0]),
    .winner_parity (winner_parity[0]),
    .winner_cost   (winner_cost),
    .winner_mv_x   (winner_mv_x),
    .winner_mv_y   (winner_mv_y),
    .block_x       (fine_x),
    .block_y       (fine_y),
    .result_due    (result_due),
    .result_push   (result_push),
    .result_data   (result_data)
  );

  a_groups_in_step: assert property (@(posedge clk) disable iff (reset_search !== 1'b0) (winner_valid == {3{winner_valid[0]}}) & (~winner_valid[0] | (winner_parity == {3{winner_parity[0]}})));

  // a stall that outlives 4096 cycles with room in the result queue is a refill deadlock
  logic [12:0] stall_length;

  always_ff @(posedge clk) begin
    if (reset_search | ~stall_decision | (result_free == 3'd0)) begin
      stall_length <= '0;
    end else if (~stall_length[12]) begin
      stall_length <= stall_length + 1'b1;
    end
  end

  a_stall_bounded: assert property (@(posedge clk) disable iff (reset_search !== 1'b0) ~(stall_length[12] & stall_decision & (result_free != 3'd0)));

endmodule
