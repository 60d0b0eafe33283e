module refill_receiver (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 record_push,
  input  logic [2:0]           record_slide,
  input  logic [2:0]           record_second,
  input  logic [2:0][3:0]      record_base,
  input  logic [2:0][5:0]      record_first,
  output logic                 record_space,

  input  logic                 refill_valid,
  output logic                 refill_ready,
  input  logic                 fine_end,
  input  logic                 fine_read,
  input  logic                 fine_free,
  input  logic [2:0][6:0]      fine_row,
  input  logic [2:0]           queue_space,

  output logic [2:0]           word_push,
  output logic [1:0]           word_bank,
  output logic [7:0]           word_address,
  output logic                 word_write,
  output logic                 word_marker,
  output logic                 word_second,
  output logic                 word_parity,

  output logic                 beat_decimate,
  output logic [1:0]           beat_ref,
  output logic [6:0]           beat_row,
  output logic [3:0]           beat_column,
  output logic                 beat_slide,
  output logic                 beat_parity
);

  // block records, in request order
  logic [1:0]           record_count;
  logic                 record_head;
  logic                 record_tail;
  logic [1:0][2:0]      stored_slide;
  logic [1:0][2:0]      stored_second;
  logic [1:0][2:0][3:0] stored_slot;
  logic [1:0][2:0][5:0] stored_first;
  logic                 block_done;

  function automatic logic [3:0] previous_slot(input logic [3:0] slot);
    previous_slot = (slot == 4'd0) ? 4'd8 : slot - 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      record_count <= '0;
      record_head <= 1'b0;
      record_tail <= 1'b0;
    end else begin
      record_count <= record_count + 2'(record_push) - 2'(block_done);
      if (record_push) begin
        record_tail <= ~record_tail;
      end
      if (block_done) begin
        record_head <= ~record_head;
      end
    end
    if (record_push) begin
      stored_slide[record_tail] <= record_slide;
      stored_second[record_tail] <= record_second;
      stored_first[record_tail] <= record_first;
      for (int r = 0; r < 3; r++) begin
        stored_slot[record_tail][r] <= previous_slot(record_base[r]);
      end
    end
  end

  assign record_space = record_count != 2'd2;

  logic            record_valid;
  logic [2:0]      slide;
  logic [2:0]      second;
  logic [2:0][3:0] column_slot;

  assign record_valid = record_count != '0;
  assign slide = stored_slide[record_head];
  assign second = stored_second[record_head];
  assign column_slot = stored_slot[record_head];

  // position of the next beat
  logic       second_phase;
  logic [2:0] strip;
  logic [1:0] current_ref;
  logic [3:0] row;
  logic [3:0] word;
  logic       parity;
  logic [2:0] lag;

  logic       narrow;
  logic       last_word;
  logic       last_row;
  logic       needs_entry;
  logic       rule_met;
  logic       accept;
  logic [1:0] first_second;
  logic [1:0] next_second;
  logic       more_second;
  logic [6:0] offset;
  logic [6:0] window_row;
  logic       last_strip;
  logic [3:0] slot;

  logic       ref_slide;
  logic [3:0] ref_slot;
  logic       ref_space;
  logic [5:0] ref_first;
  logic       ref_pass_row;
  logic       ref_free_row;
  logic [2:0] pass_flags;
  logic [2:0] free_flags;

  always_comb begin
    case (current_ref)
      2'd0: begin
        ref_slide = slide[0];
        ref_slot = column_slot[0];
        ref_space = queue_space[0];
        ref_first = stored_first[record_head][0];
        ref_pass_row = pass_flags[0];
        ref_free_row = free_flags[0];
      end
      2'd1: begin
        ref_slide = slide[1];
        ref_slot = column_slot[1];
        ref_space = queue_space[1];
        ref_first = stored_first[record_head][1];
        ref_pass_row = pass_flags[1];
        ref_free_row = free_flags[1];
      end
      default: begin
        ref_slide = slide[2];
        ref_slot = column_slot[2];
        ref_space = queue_space[2];
        ref_first = stored_first[record_head][2];
        ref_pass_row = pass_flags[2];
        ref_free_row = free_flags[2];
      end
    endcase
  end

  assign narrow = second_phase | ref_slide;
  assign last_word = narrow || word == 4'd8;
  assign last_row = row == 4'd15;

  // the second fetch covers the 32 rows of the previous block's fine region in two strips
  assign offset = {strip, row};
  assign window_row = second_phase ? 7'(ref_first) + offset : offset;
  assign last_strip = strip == (second_phase ? 3'd1 : 3'd4);
  assign slot = narrow ? ref_slot : word;

  // A reference with a second fetch writes its first-fetch words outside the rows that the previous
  // block's fine pass reads, and its second fetch brings those rows.
  assign word_write = second_phase | ~ref_pass_row;

  // the last first-fetch beat of each reference leaves a marker in its queue, even where it writes
  // nothing, so that a window is released only once every earlier word has been written
  assign word_marker = ~second_phase && strip == 3'd4 && last_row && last_word;
  assign word_second = second_phase;
  assign word_parity = parity;
  assign needs_entry = word_write | word_marker;

  // lag counts this block against the fine passes that have ended
  always_comb begin
    if (!word_write) begin
      rule_met = 1'b1;
    end else if (second_phase) begin
      rule_met = lag[2] || lag == 3'd0 || (lag == 3'd1 && ref_free_row);
    end else if (!ref_slide) begin
      rule_met = lag[2] || lag == 3'd0;
    end else begin
      rule_met = lag[2] || lag <= 3'd1;
    end
  end

  assign refill_ready = ~reset & record_valid & rule_met & (~needs_entry | ref_space);
  assign accept = refill_valid & refill_ready;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      word_push[r] = accept && needs_entry && current_ref == 2'(r);
    end
  end

  always_comb begin
    first_second = second[0] ? 2'd0 : (second[1] ? 2'd1 : 2'd2);
    more_second = 1'b0;
    next_second = 2'd0;
    if (current_ref == 2'd0 && second[1]) begin
      more_second = 1'b1;
      next_second = 2'd1;
    end else if (current_ref != 2'd2 && second[2]) begin
      more_second = 1'b1;
      next_second = 2'd2;
    end
  end

  always_comb begin
    block_done = 1'b0;
    if (accept && last_word && last_row && last_strip) begin
      if (second_phase) begin
        block_done = !more_second;
      end else begin
        block_done = current_ref == 2'd2 && second == 3'b000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_phase <= 1'b0;
      strip <= '0;
      current_ref <= '0;
      row <= '0;
      word <= '0;
      parity <= 1'b0;
      lag <= '0;
    end else begin
      lag <= lag + 3'(block_done) - 3'(fine_end);
      if (accept) begin
        if (!last_word) begin
          word <= word + 4'd1;
        end else begin
          word <= '0;
          if (!last_row) begin
            row <= row + 4'd1;
          end else begin
            row <= '0;
            if (block_done) begin
              second_phase <= 1'b0;
              strip <= '0;
              current_ref <= '0;
              parity <= ~parity;
            end else if (second_phase) begin
              if (more_second) begin
                current_ref <= next_second;
              end else begin
                strip <= strip + 3'd1;
                current_ref <= first_second;
              end
            end else if (current_ref != 2'd2) begin
              current_ref <= current_ref + 2'd1;
            end else if (strip != 3'd4) begin
              strip <= strip + 3'd1;
              current_ref <= 2'd0;
            end else begin
              second_phase <= 1'b1;
              strip <= '0;
              current_ref <= first_second;
            end
          end
        end
      end
    end
  end

  // rows that the running fine pass will not read again
  logic [2:0][6:0] frontier;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (reset || fine_end) begin
        frontier[r] <= '0;
      end else if (fine_read && fine_free) begin
        frontier[r] <= fine_row[r] + 7'd1;
      end
    end
  end

  // row flags of the next cycle's beat
  // They are registered for each reference, for the beat that follows an accepted one and for the
  // beat that waits, so that refill_ready sees only a selection of flops. A record written in this
  // cycle is taken from the requester directly.
  function automatic logic pass_row(input logic [6:0] candidate_row, input logic candidate_second, input logic [5:0] first);
    pass_row = candidate_second && candidate_row >= 7'(first) && candidate_row < 7'(first) + 7'd32;
  endfunction

  logic            block_last;
  logic [2:0]      advance_strip;
  logic [6:0]      advance_offset;
  logic            advance_head;
  logic [2:0]      current_second;
  logic [2:0][5:0] current_first;
  logic [2:0]      advance_second;
  logic [2:0][5:0] advance_first;

  always_comb begin
    block_last = last_word && last_row && last_strip &&
                 (second_phase ? !more_second : (current_ref == 2'd2 && second == 3'b000));
    if (second_phase) begin
      advance_strip = more_second ? strip : strip + 3'd1;
    end else if (current_ref != 2'd2) begin
      advance_strip = strip;
    end else if (strip != 3'd4) begin
      advance_strip = strip + 3'd1;
    end else begin
      advance_strip = 3'd0;
    end
    if (block_last) begin
      advance_offset = '0;
    end else if (!last_word) begin
      advance_offset = offset;
    end else if (!last_row) begin
      advance_offset = offset + 7'd1;
    end else begin
      advance_offset = {advance_strip, 4'd0};
    end
    advance_head = record_head ^ block_last;
  end

  always_comb begin
    if (record_push && record_tail == record_head) begin
      current_second = record_second;
      current_first = record_first;
    end else begin
      current_second = stored_second[record_head];
      current_first = stored_first[record_head];
    end
    if (record_push && record_tail == advance_head) begin
      advance_second = record_second;
      advance_first = record_first;
    end else begin
      advance_second = stored_second[advance_head];
      advance_first = stored_first[advance_head];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (reset) begin
        pass_flags[r] <= 1'b0;
      end else if (accept) begin
        pass_flags[r] <= pass_row(advance_offset, advance_second[r], advance_first[r]);
      end else begin
        pass_flags[r] <= pass_row(offset, current_second[r], current_first[r]);
      end
      if (reset || fine_end) begin
        free_flags[r] <= 1'b0;
      end else if (accept) begin
        free_flags[r] <= 7'(advance_first[r]) + advance_offset < frontier[r];
      end else begin
        free_flags[r] <= 7'(current_first[r]) + offset < frontier[r];
      end
    end
  end

  // window word placement
  logic [1:0] row_residue;
  logic [1:0] slot_residue;
  logic [1:0] slot_group;
  logic [2:0] bank_sum;

  assign row_residue = 2'(window_row % 7'd3);
  assign slot_residue = 2'(slot % 4'd3);
  assign slot_group = 2'(slot / 4'd3);
  assign bank_sum = 3'(row_residue) + 3'(slot_residue);
  assign word_bank = (bank_sum >= 3'd3) ? 2'(bank_sum - 3'd3) : bank_sum[1:0];
  assign word_address = {window_row, 1'b0} + {1'b0, window_row} + 8'(slot_group);

  // decimation of the first fetch
  assign beat_decimate = accept & ~second_phase;
  assign beat_ref = current_ref;
  assign beat_row = window_row;
  assign beat_column = narrow ? 4'd8 : word;
  assign beat_slide = ref_slide;
  assign beat_parity = parity;

  no_record_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) record_push |-> record_space);
  lag_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0) $signed(lag) >= -3'sd1 && $signed(lag) <= 3'sd2);

endmodule
