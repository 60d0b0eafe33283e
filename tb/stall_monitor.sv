`timescale 1ns/1ps

module stall_monitor (
  input logic            clock,
  input logic            reset,
  input logic            stall,
  input logic            underrun,
  input logic            backpressure,
  input logic            coarse_busy,
  input logic            fine_running,
  input logic            refill_beat,
  input logic            quarter_merge,
  input logic [2:0][1:0] read_due,
  input logic [2:0][1:0] skid_count
);

  // read paths: coarse quarter rows, fine window rows (group 0), current rows
  localparam int PATHS = 3;

  logic set_by_underrun = 1'b0;
  logic set_by_backpressure = 1'b0;
  logic in_episode = 1'b0;
  int free_cycles = 0;
  int length = 0;
  logic episode_underrun;
  logic episode_backpressure;
  logic episode_refill;
  logic episode_merge;
  logic [PATHS-1:0] episode_held_two;

  initial begin
    colobus_me_tb.stall_monitors++;
  end

  task automatic close_episode();
    in_episode = 1'b0;
    if (episode_underrun) begin
      colobus_me_tb.stall_underrun_episodes++;
    end
    if (episode_backpressure) begin
      colobus_me_tb.stall_backpressure_episodes++;
    end
    if (episode_underrun && episode_backpressure) begin
      colobus_me_tb.stall_both_episodes++;
    end
    if (episode_refill) begin
      colobus_me_tb.stall_in_refill++;
    end
    if (episode_merge) begin
      colobus_me_tb.stall_in_merge++;
    end
    for (int path = 0; path < PATHS; path++) begin
      if (episode_held_two[path]) begin
        colobus_me_tb.stall_held_two[path]++;
      end
    end
    if (length <= 2) begin
      colobus_me_tb.stall_lengths[0]++;
    end else if (length <= 16) begin
      colobus_me_tb.stall_lengths[1]++;
    end else if (length <= 256) begin
      colobus_me_tb.stall_lengths[2]++;
    end else begin
      colobus_me_tb.stall_lengths[3]++;
    end
    if (length > colobus_me_tb.stall_longest) begin
      colobus_me_tb.stall_longest = length;
    end
    free_cycles = 0;
  endtask

  // The stall register keeps no cause of its own. Each stalled cycle is charged to the terms of
  // the lookahead that set it in the cycle before.
  always @(posedge clock) begin
    if (reset) begin
      if (in_episode) begin
        close_episode();
      end
      free_cycles = 0;
    end else if (stall) begin
      if (!in_episode) begin
        in_episode = 1'b1;
        length = 0;
        episode_underrun = 1'b0;
        episode_backpressure = 1'b0;
        episode_refill = 1'b0;
        episode_merge = 1'b0;
        episode_held_two = '0;
        colobus_me_tb.stall_episodes++;
        if (free_cycles == 1) begin
          colobus_me_tb.stall_back_to_back++;
        end
        if (coarse_busy) begin
          colobus_me_tb.stall_in_coarse++;
        end
        if (fine_running) begin
          colobus_me_tb.stall_in_fine++;
        end
        for (int path = 0; path < PATHS; path++) begin
          if (read_due[path] != 2'b00) begin
            colobus_me_tb.stall_on_read[path]++;
          end
          if (read_due[path] == 2'b11) begin
            colobus_me_tb.stall_on_two_reads[path]++;
            if (set_by_underrun) begin
              colobus_me_tb.stall_two_reads_by_cause[path][0]++;
            end
            // Underrun is raised for the lookahead read of a fine pass, which never follows two
            // window reads at L = 4, and never while a coarse pass reads, because the quarter
            // windows of the next block arrive behind the second fetch that the pass waits for.
            if (path != 2 && set_by_underrun) begin
              $error("stall from underrun with two %s reads in flight", path == 0 ? "coarse" : "fine");
            end
            if (set_by_backpressure) begin
              colobus_me_tb.stall_two_reads_by_cause[path][1]++;
            end
          end
        end
      end
      length++;
      colobus_me_tb.stall_cycles++;
      if (set_by_underrun) begin
        colobus_me_tb.stall_underrun_cycles++;
        episode_underrun = 1'b1;
      end
      if (set_by_backpressure) begin
        colobus_me_tb.stall_backpressure_cycles++;
        episode_backpressure = 1'b1;
      end
      episode_refill |= refill_beat;
      episode_merge |= quarter_merge;
      for (int path = 0; path < PATHS; path++) begin
        episode_held_two[path] |= skid_count[path] == 2'd2;
      end
    end else begin
      if (in_episode) begin
        close_episode();
      end
      free_cycles++;
    end
    set_by_underrun = !reset && underrun;
    set_by_backpressure = !reset && backpressure;
  end

endmodule

bind search_unit stall_monitor u_stall_monitor (
  .clock         (clk),
  .reset         (reset_search),
  .stall         (stall_decision),
  .underrun      (|underrun),
  .backpressure  (result_due & u_stall.queue_full),
  .coarse_busy   (u_coarse.sequence_valid | (|u_coarse.record_valid) | u_coarse.array_busy),
  .fine_running  (u_control.running),
  .refill_beat   (colobus_me_tb.rf_tvalid & colobus_me_tb.rf_tready),
  .quarter_merge (|u_refill.u_quarter.access_read),
  .read_due      ({u_broadcast.u_skid.due, group[0].u_group.u_skid.due, u_coarse.u_skid.due}),
  .skid_count    ({u_broadcast.u_skid.count, group[0].u_group.u_skid.count, u_coarse.u_skid.count})
);
