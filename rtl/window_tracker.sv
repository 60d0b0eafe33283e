module window_tracker (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 record_push,
  input  logic [2:0]           record_second,
  input  logic [2:0][3:0]      record_base,
  input  logic [2:0][5:0]      record_first,
  input  logic                 record_parity,
  output logic                 record_space,
  input  logic                 issue_done,

  input  logic [2:0]           marker_written,
  input  logic [2:0]           second_written,
  input  logic [2:0]           second_parity,

  input  logic                 fine_start,
  input  logic                 fine_end,
  input  logic [2:0]           fine_next_read,
  input  logic [2:0][6:0]      fine_next_row,
  input  logic [2:0][3:0]      fine_next_slot,

  output logic                 window_released,
  output logic [2:0][3:0]      window_base,
  output logic [2:0]           underrun,

  output logic                 fine_running,
  output logic [2:0][3:0]      running_base,
  output logic                 running_parity,
  output logic [2:0][3:0]      waiting_base,
  output logic                 waiting_parity
);

  // blocks requested and not yet fine-searched
  logic [1:0]           block_count;
  logic                 block_head;
  logic [1:0][2:0]      block_second;
  logic [1:0][2:0][3:0] block_base;
  logic [1:0][2:0][5:0] block_first;
  logic [1:0]           block_parity;
  logic                 block_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_count <= '0;
      block_head <= 1'b0;
      block_tail <= 1'b0;
    end else begin
      block_count <= block_count + 2'(record_push) - 2'(fine_start);
      if (record_push) begin
        block_tail <= ~block_tail;
      end
      if (fine_start) begin
        block_head <= ~block_head;
      end
    end
    if (record_push) begin
      block_second[block_tail] <= record_second;
      block_base[block_tail] <= record_base;
      block_first[block_tail] <= record_first;
      block_parity[block_tail] <= record_parity;
    end
  end

  assign record_space = block_count != 2'd2;
  assign window_base = block_base[block_head];
  assign waiting_base = block_base[block_head];
  assign waiting_parity = block_parity[block_head];

  // release of the oldest block
  logic [1:0]      issued_count;
  logic [2:0][1:0] written_count;
  logic [1:0]      released_count;
  logic            release_block;

  assign release_block = issued_count != '0 && written_count[0] != '0 && written_count[1] != '0 && written_count[2] != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_count <= '0;
      written_count <= '0;
      released_count <= '0;
    end else begin
      issued_count <= issued_count + 2'(issue_done) - 2'(release_block);
      for (int r = 0; r < 3; r++) begin
        written_count[r] <= written_count[r] + 2'(marker_written[r]) - 2'(release_block);
      end
      released_count <= released_count + 2'(release_block) - 2'(fine_start);
    end
  end

  assign window_released = released_count != '0;

  // pass in progress
  logic [2:0]      running_second;
  logic [2:0][5:0] running_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_running <= 1'b0;
    end else if (fine_start) begin
      fine_running <= 1'b1;
    end else if (fine_end) begin
      fine_running <= 1'b0;
    end
    if (fine_start) begin
      running_second <= block_second[block_head];
      running_first <= block_first[block_head];
      running_base <= block_base[block_head];
      running_parity <= block_parity[block_head];
    end
  end

  // the second-fetch column that a fine read may meet is that of the running pass, or else that
  // of the oldest block not started, whose predecessor has ended; it is chosen a cycle ahead so
  // that underrun depends on the lookahead read alone
  logic            choice_valid;
  logic [2:0]      choice_second;
  logic [2:0][5:0] choice_first;
  logic [2:0][3:0] choice_base;
  logic            choice_parity;

  always_comb begin
    choice_valid = 1'b1;
    if (fine_start) begin
      choice_second = block_second[block_head];
      choice_first = block_first[block_head];
      choice_base = block_base[block_head];
      choice_parity = block_parity[block_head];
    end else if (fine_running && !fine_end) begin
      choice_second = running_second;
      choice_first = running_first;
      choice_base = running_base;
      choice_parity = running_parity;
    end else if (block_count != '0) begin
      choice_second = block_second[block_head];
      choice_first = block_first[block_head];
      choice_base = block_base[block_head];
      choice_parity = block_parity[block_head];
    end else begin
      choice_valid = record_push;
      choice_second = record_push ? record_second : 3'b000;
      choice_first = record_first;
      choice_base = record_base;
      choice_parity = record_parity;
    end
  end

  // reads starting at slots base - 3 to base - 1 (mod 9) cover the column at base - 1
  function automatic logic [8:0] hit_mask(input logic [3:0] base);
    logic [17:0] window;
    window = 18'b111 << (base + 4'd6);
    hit_mask = window[17:9] | window[8:0];
  endfunction

  logic [2:0][8:0] active_mask;
  logic [2:0][6:0] second_low;
  logic [2:0][6:0] second_high;
  logic [2:0]      second_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_mask <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        active_mask[r] <= choice_second[r] ? hit_mask(choice_base[r]) : 9'd0;
      end
    end
  end

  // Second-fetch words are written in row order from the first row of the previous block's fine
  // region, and those of block m may be written while pass m - 1 runs, so they are counted for
  // each block parity. A count is cleared when the pass of the other parity starts, after the
  // last word of the block two before has been written.
  logic [1:0][2:0][6:0] second_count;

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int r = 0; r < 3; r++) begin
        if (reset || (fine_start && choice_parity != 1'(parity))) begin
          second_count[parity][r] <= '0;
        end else if (second_written[r] && second_parity[r] == 1'(parity)) begin
          second_count[parity][r] <= second_count[parity][r] + 7'd1;
        end
      end
    end
  end

  // the written rows end at second_low, plus a write of the cycle before that second_pending
  // holds, so that the late write decision of the store loads a single flop
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      second_low[r] <= 7'(choice_first[r]) + second_count[choice_parity][r];
      second_high[r] <= 7'(choice_first[r]) + 7'd32;
      if (reset) begin
        second_pending[r] <= 1'b0;
      end else begin
        second_pending[r] <= second_written[r] && choice_valid && second_parity[r] == choice_parity;
      end
    end
  end

  // underrun
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [15:0] mask;
      mask = 16'(active_mask[r]);
      underrun[r] = fine_next_read[r] && mask[fine_next_slot[r]] && fine_next_row[r] >= second_low[r] + 7'(second_pending[r]) &&
                    fine_next_row[r] < second_high[r];
    end
  end

  start_released: assert property (@(posedge clk) disable iff (reset !== 1'b0) fine_start |-> window_released);
  no_block_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) record_push |-> record_space);
  end_while_running: assert property (@(posedge clk) disable iff (reset !== 1'b0) fine_end |-> fine_running);

endmodule
