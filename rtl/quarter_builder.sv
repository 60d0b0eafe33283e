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

  // quarter rows cover window rows 8 to 71
  logic       in_rows;
  logic       first_row;
  logic       last_row;
  logic [3:0] beat_quarter_row;

  assign in_rows = beat_row >= 7'd8 && beat_row <= 7'd71;
  assign first_row = beat_row[1:0] == 2'd0;
  assign last_row = beat_row[1:0] == 2'd3;
  assign beat_quarter_row = beat_row[5:2] - 4'd2;

  // sums of four pels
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
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat_decimate & in_rows;
    end
    if (beat_decimate) begin
      for (int group = 0; group < 4; group++) begin
        sum_group[group] <= 10'(beat_data[32*group +: 8]) + 10'(beat_data[32*group+8 +: 8]) +
                            10'(beat_data[32*group+16 +: 8]) + 10'(beat_data[32*group+24 +: 8]);
      end
      sum_ref <= beat_ref;
      sum_column <= beat_column;
      sum_first <= first_row;
      sum_complete <= last_row && beat_column == 4'd8;
      sum_quarter_row <= beat_quarter_row;
      sum_slide <= beat_slide;
      sum_parity <= beat_parity;
    end
  end

  // one accumulator per quarter pel of window x 8 to 143; word k feeds quarter pels 4k-2 to 4k+1
  logic [33:0][11:0] accumulator;

  always_ff @(posedge clk) begin
    for (int pel = 0; pel < 34; pel++) begin
      if (sum_valid && sum_column == 4'((pel + 2) / 4)) begin
        // the rounding constant is loaded with the first row
        accumulator[pel] <= (sum_first ? 12'd8 : accumulator[pel]) + 12'(sum_group[(pel + 2) % 4]);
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
      row_done <= sum_valid & sum_complete;
    end
    done_ref <= sum_ref;
    done_quarter_row <= sum_quarter_row;
    done_slide <= sum_slide;
    done_parity <= sum_parity;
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
    end else if (beat_decimate && in_rows && first_row && beat_slide) begin
      read_pending <= 1'b1;
    end else if (!row_done) begin
      read_pending <= 1'b0;
    end
    if (beat_decimate && in_rows && first_row && beat_slide) begin
      pending_ref <= beat_ref;
      pending_address <= {~beat_parity, beat_quarter_row};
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
      macro_write_data <= new_row;
    end else if (read_pending) begin
      access_address <= pending_address;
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
    (beat_decimate && in_rows && first_row && beat_slide) |-> !read_pending);

endmodule
