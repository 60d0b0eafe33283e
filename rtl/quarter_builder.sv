module quarter_builder (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 beat_decimate,
  input  logic [127:0]         beat_data,
  input  logic [1:0]           beat_ref,
  input  logic [6:0]           beat_row,
  input  logic [3:0]           beat_column,
  input  logic                 beat_slide,
  input  logic                 beat_parity,

  input  logic                 quarter_read,
  input  logic [1:0]           quarter_ref,
  input  logic                 quarter_select,
  input  logic [3:0]           quarter_row,
  output logic [255:0]         quarter_data,
  output logic                 quarter_valid,
  input  logic [2:0]           coarse_done,
  output logic [2:0]           quarter_ready,
  output logic [2:0]           quarter_buffer,

  output logic [2:0]           macro_read_enable,
  output logic [2:0]           macro_write_enable,
  output logic [2:0][5:0]      macro_address,
  output logic [255:0]         macro_write_data,
  input  logic [2:0][255:0]    macro_read_data,
  input  logic [2:0]           macro_read_valid
);

  // the beat comes from the refill port at the far edge, so it is registered here before the adders
  logic         held_decimate;
  logic [127:0] held_data;
  logic [1:0]   held_ref;
  logic [6:0]   held_row;
  logic [3:0]   held_column;
  logic         held_slide;
  logic         held_parity;

  // the chain runs on gates of its own, each opened by the valid flag of the stage before
  logic held_clk;
  logic pair_clk;
  logic sum_clk;
  logic moved_clk;
  logic accumulate_clk;
  logic write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_decimate <= 1'b0;
    end else begin
      held_decimate <= beat_decimate;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (beat_decimate | reset),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (beat_decimate) begin
      held_data <= beat_data;
      held_ref <= beat_ref;
      held_row <= beat_row;
      held_column <= beat_column;
      held_slide <= beat_slide;
      held_parity <= beat_parity;
    end
  end

  // quarter rows cover window rows 8 to 71
  logic       in_rows;
  logic       first_row;
  logic       last_row;
  logic [3:0] held_quarter_row;

  assign in_rows = held_row >= 7'd8 && held_row <= 7'd71;
  assign first_row = held_row[1:0] == 2'd0;
  assign last_row = held_row[1:0] == 2'd3;
  assign held_quarter_row = held_row[5:2] - 4'd2;

  // pairs of pels, then sums of four
  logic            pair_valid;
  logic [7:0][8:0] pair_sum;
  logic [1:0]      pair_ref;
  logic [3:0]      pair_column;
  logic            pair_first;
  logic            pair_complete;
  logic [3:0]      pair_quarter_row;
  logic            pair_slide;
  logic            pair_parity;

  logic            sum_valid;
  logic [3:0][9:0] sum_group;
  logic [1:0]      sum_ref;
  logic [3:0]      sum_column;
  logic            sum_first;
  logic            sum_complete;
  logic [3:0]      sum_quarter_row;
  logic            sum_slide;
  logic            sum_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      pair_valid <= held_decimate & in_rows;
      sum_valid <= pair_valid;
    end
  end

  // the data of a stage are read only behind its valid flag
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (held_decimate | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_sum[pair] <= 9'(held_data[16*pair +: 8]) + 9'(held_data[16*pair+8 +: 8]);
    end
    pair_ref <= held_ref;
    pair_column <= held_column;
    pair_first <= first_row;
    pair_complete <= last_row && held_column == 4'd8;
    pair_quarter_row <= held_quarter_row;
    pair_slide <= held_slide;
    pair_parity <= held_parity;
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pair_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int group = 0; group < 4; group++) begin
      sum_group[group] <= 10'(pair_sum[2*group]) + 10'(pair_sum[2*group+1]);
    end
    sum_ref <= pair_ref;
    sum_column <= pair_column;
    sum_first <= pair_first;
    sum_complete <= pair_complete;
    sum_quarter_row <= pair_quarter_row;
    sum_slide <= pair_slide;
    sum_parity <= pair_parity;
  end

  // a plain register stage, so that the sums cross to the accumulators beside the macros
  // without an adder behind the wire
  logic            moved_valid;
  logic [3:0][9:0] moved_group;
  logic [1:0]      moved_ref;
  logic [3:0]      moved_column;
  logic            moved_first;
  logic            moved_complete;
  logic [3:0]      moved_quarter_row;
  logic            moved_slide;
  logic            moved_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      moved_valid <= 1'b0;
    end else begin
      moved_valid <= sum_valid;
    end
  end

  clock_gate u_moved_gate (
    .clk         (clk),
    .enable      (sum_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (moved_clk)
  );

  always_ff @(posedge moved_clk) begin
    moved_group <= sum_group;
    moved_ref <= sum_ref;
    moved_column <= sum_column;
    moved_first <= sum_first;
    moved_complete <= sum_complete;
    moved_quarter_row <= sum_quarter_row;
    moved_slide <= sum_slide;
    moved_parity <= sum_parity;
  end

  // one accumulator per quarter pel of window x 8 to 143; word k feeds quarter pels 4k-2 to 4k+1
  logic [33:0][11:0] accumulator;

  // the done stage is read only in the cycle after a completed row, so it shares this gate
  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (moved_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int pel = 0; pel < 34; pel++) begin
      if (moved_valid && moved_column == 4'((pel + 2) / 4)) begin
        // the rounding constant is loaded with the first row
        accumulator[pel] <= (moved_first ? 12'd8 : accumulator[pel]) + 12'(moved_group[(pel + 2) % 4]);
      end
    end
  end

  logic       row_done;
  logic [1:0] done_ref;
  logic [3:0] done_quarter_row;
  logic       done_slide;
  logic       done_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_done <= 1'b0;
    end else begin
      row_done <= moved_valid & moved_complete;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    done_ref <= moved_ref;
    done_quarter_row <= moved_quarter_row;
    done_slide <= moved_slide;
    done_parity <= moved_parity;
  end

  // quarter pels of window x 136 to 143, kept for the next slide; row qy leaves first
  logic [2:0]            carry_enable;
  logic [2:0]            carry_clock;
  logic [2:0][15:0][15:0] carry;
  logic [15:0]           carry_out;
  logic [15:0]           carry_in;

  assign carry_in = {accumulator[33][11:4], accumulator[32][11:4]};
  always_comb begin
    case (done_ref)
      2'd0: carry_out = carry[0][0];
      2'd1: carry_out = carry[1][0];
      default: carry_out = carry[2][0];
    endcase
  end

  for (genvar r = 0; r < 3; r++) begin : g_carry
    assign carry_enable[r] = reset || (row_done && done_ref == 2'(r));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (carry_enable[r]),
      .test_enable (scan_en),
      .gated_clk   (carry_clock[r])
    );

    logic [15:0][15:0] value;

    always_ff @(posedge carry_clock[r]) begin
      value <= {carry_in, value[15:1]};
    end

    assign carry[r] = value;
  end

  // new quarter row; the wrapper still holds the row of the other buffer, because no coarse
  // read of this reference comes before its window is complete
  logic [223:0] old_row;
  logic [255:0] new_row;

  always_comb begin
    case (done_ref)
      2'd0: old_row = macro_read_data[0][255:32];
      2'd1: old_row = macro_read_data[1][255:32];
      default: old_row = macro_read_data[2][255:32];
    endcase
  end

  always_comb begin
    for (int pel = 0; pel < 32; pel++) begin
      new_row[8*pel +: 8] = accumulator[pel][11:4];
    end
    if (done_slide) begin
      new_row[223:0] = old_row;
      new_row[239:224] = carry_out;
    end
  end

  // macro access: row writes first, slide reads of the other buffer wait a cycle
  logic       read_pending;
  logic [1:0] pending_ref;
  logic [4:0] pending_address;
  logic [2:0] access_read;
  logic [2:0] access_write;
  logic [4:0] access_address;
  logic       access_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else if (held_decimate && in_rows && first_row && held_slide) begin
      read_pending <= 1'b1;
    end else if (!row_done) begin
      read_pending <= 1'b0;
    end
    if (held_decimate && in_rows && first_row && held_slide) begin
      pending_ref <= held_ref;
      pending_address <= {~held_parity, held_quarter_row};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_read <= '0;
      access_write <= '0;
      access_last <= 1'b0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        access_write[r] <= row_done && done_ref == 2'(r);
        access_read[r] <= !row_done && read_pending && pending_ref == 2'(r);
      end
      access_last <= row_done && done_quarter_row == 4'd15;
    end
    if (row_done) begin
      access_address <= {done_parity, done_quarter_row};
    end else if (read_pending) begin
      access_address <= pending_address;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (row_done | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (row_done) begin
      macro_write_data <= new_row;
    end
  end

  // coarse reads are served at once and never meet a refill access
  logic [2:0] coarse_read;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      coarse_read[r] = quarter_read && quarter_ref == 2'(r);
      macro_read_enable[r] = coarse_read[r] | access_read[r];
      macro_write_enable[r] = access_write[r];
      macro_address[r] = coarse_read[r] ? {1'b0, quarter_select, quarter_row} : {1'b0, access_address};
    end
  end

  // completed windows
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (reset) begin
        quarter_ready[r] <= 1'b0;
        quarter_buffer[r] <= 1'b0;
      end else if (access_write[r] && access_last) begin
        quarter_ready[r] <= 1'b1;
        quarter_buffer[r] <= access_address[4];
      end else if (coarse_done[r]) begin
        quarter_ready[r] <= 1'b0;
      end
    end
  end

  // coarse read data
  logic [1:0] coarse_ref_delayed;
  logic [1:0] coarse_ref_data;
  logic       coarse_read_delayed;

  always_ff @(posedge clk) begin
    coarse_ref_delayed <= quarter_ref;
    coarse_ref_data <= coarse_ref_delayed;
    if (reset) begin
      coarse_read_delayed <= 1'b0;
      quarter_valid <= 1'b0;
    end else begin
      coarse_read_delayed <= quarter_read;
      quarter_valid <= coarse_read_delayed;
    end
  end

  always_comb begin
    case (coarse_ref_data)
      2'd0: quarter_data = macro_read_data[0];
      2'd1: quarter_data = macro_read_data[1];
      default: quarter_data = macro_read_data[2];
    endcase
  end

  for (genvar r = 0; r < 3; r++) begin : g_check
    coarse_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      coarse_read[r] |-> !access_read[r] && !access_write[r]);
  end

  quarter_read_done: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    quarter_valid |-> macro_read_valid[coarse_ref_data]);

  one_pending_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (held_decimate && in_rows && first_row && held_slide) |-> !read_pending);

endmodule
