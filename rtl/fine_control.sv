module fine_control #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              stall,
  input  logic              pass_ready,
  input  logic              window_released,
  input  logic [2:0][3:0]   window_base,
  input  logic [2:0][4:0]   qdx,
  input  logic [2:0][3:0]   qdy,
  input  logic [2:0]        block_slot,
  output logic              start_taken,
  output logic              start_parity,
  output logic              fine_start,
  output logic              fine_end,
  output logic              row_read,
  output logic [2:0]        row_slot,
  output logic [3:0]        row_index,
  output logic              slot_release,
  output logic [2:0]        slot_release_id,
  output logic [2:0]        fine_read,
  output logic [2:0][6:0]   fine_row,
  output logic [2:0][3:0]   fine_slot,
  output logic              fine_free,
  output logic [2:0]        fine_next_read,
  output logic [2:0][6:0]   fine_next_row,
  output logic [2:0][3:0]   fine_next_slot,
  output logic              pass_valid,
  output logic              pass_first,
  output logic              pass_last,
  output logic [4:0]        pass_base,
  output logic [4:0]        pass_step,
  output logic [3:0]        pass_row,
  output logic              pass_advance,
  output logic              pass_load,
  output logic              pass_parity,
  output logic [2:0][1:0]   window_offset
);

  logic       running;
  logic       parity;
  logic       start_pending;

  logic       sequence_valid;
  logic       sequence_first;
  logic       sequence_last;
  logic [4:0] sequence_base;
  logic [4:0] sequence_step;
  logic [3:0] sequence_row;
  logic       sequence_advance;
  logic       sequence_load;
  logic [3:0] sequence_load_row;
  logic [4:0] sequence_load_offset;
  logic       sequence_load_last;
  logic       sequence_finishing;

  assign sequence_load_last = (sequence_load_offset == 5'd31) & (sequence_load_row == 4'd15);

  // A row is read for the last time by the first load of a step, or by any load of the last step
  // (offset = row + 16), so no later load of the pass reads that row or a row above it.
  logic sequence_load_free;

  assign sequence_load_free = (sequence_load_row == 4'd0) | (sequence_load_offset == {1'b1, sequence_load_row});

  // a pass starts after the previous one has ended and its last record has left the sequencer
  assign start_taken = pass_ready & window_released & ~running & (~sequence_valid | sequence_finishing) & ~stall;
  assign start_parity = ~parity;

  // window placement of each reference, fixed for the pass
  logic [2:0][5:0] row_base;
  logic [2:0]      release_slot;

  // the span starts at window x 56 + 4 qdx, counted here in units of four pels
  logic [2:0][4:0] column;
  logic [2:0][4:0] slot_sum;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      column[r] = 5'd14 + qdx[r];
      slot_sum[r] = 5'(window_base[r]) + 5'(column[r][4:2]);
    end
  end

  // addresses leave the unit, so they are known from reset on
  always_ff @(posedge clk) begin
    if (reset) begin
      fine_slot <= '0;
      release_slot <= 3'd0;
    end else if (start_taken) begin
      for (int r = 0; r < 3; r++) begin
        fine_slot[r] <= (slot_sum[r] >= 5'd9) ? 4'(slot_sum[r] - 5'd9) : slot_sum[r][3:0];
      end
      release_slot <= block_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      for (int r = 0; r < 3; r++) begin
        row_base[r] <= 6'd24 + 6'(signed'(qdy[r])) * 6'd4;
        window_offset[r] <= column[r][1:0];
      end
    end
  end

  assign row_slot = release_slot;
  assign slot_release_id = release_slot;
  assign fine_next_slot = fine_slot;

  pass_sequencer #(
    .POSITIONS (17),
    .LANES     (LANES),
    .ROWS      (16),
    .STEPS     (17)
  ) u_sequencer (
    .clk         (clk),
    .reset       (reset),
    .enable      (~stall),
    .start       (start_taken),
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

  // records: the current row is read at the first stage, the window rows at the second
  logic [4:0]            record_valid;
  logic [2:0]            record_first;
  logic [2:0]            record_last;
  logic [2:0][4:0]       record_base;
  logic [2:0][4:0]       record_step;
  logic [2:0][3:0]       record_row;
  logic [2:0]            record_advance;
  logic [4:0]            record_load;
  logic [4:0]            record_load_last;
  logic [1:0]            record_free;
  logic [2:0]            record_parity;
  logic [3:0]            record_index;
  logic [1:0][2:0][6:0]  record_window_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
      record_index <= 4'd0;
      record_window_row <= '0;
    end else if (~stall) begin
      record_valid <= {record_valid[3:0], sequence_valid};
      record_index <= sequence_load_row;
      record_window_row[1] <= record_window_row[0];
      for (int r = 0; r < 3; r++) begin
        record_window_row[0][r] <= 7'(row_base[r]) + 7'(sequence_load_offset);
      end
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
      record_load <= {record_load[3:0], sequence_load};
      record_load_last <= {record_load_last[3:0], sequence_load_last};
      record_free <= {record_free[0], sequence_load_free};
      record_parity <= {record_parity[1:0], parity};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      parity <= 1'b0;
      start_pending <= 1'b0;
    end else if (~stall) begin
      if (start_taken) begin
        running <= 1'b1;
        parity <= ~parity;
      end else if (fine_end) begin
        running <= 1'b0;
      end
      start_pending <= start_taken;
    end
  end

  assign fine_start = start_pending & ~stall;

  assign row_read = record_valid[0] & record_load[0] & ~stall;
  assign row_index = record_index;

  assign fine_read = {3{record_valid[1] & record_load[1] & ~stall}};
  assign fine_row = record_window_row[1];
  assign fine_free = record_free[1];
  assign fine_next_read = {3{stall ? (record_valid[1] & record_load[1]) : (record_valid[0] & record_load[0])}};
  assign fine_next_row = stall ? record_window_row[1] : record_window_row[0];

  assign slot_release = record_valid[1] & record_load[1] & record_load_last[1] & ~stall;

  // the last window row is in the lanes once its record has passed the load stage
  assign fine_end = record_valid[4] & record_load[4] & record_load_last[4] & ~stall;

  assign pass_valid = record_valid[2];
  assign pass_first = record_first[2];
  assign pass_last = record_last[2];
  assign pass_base = record_base[2];
  assign pass_step = record_step[2];
  assign pass_row = record_row[2];
  assign pass_advance = record_advance[2];
  assign pass_load = record_load[2];
  assign pass_parity = record_parity[2];

endmodule
