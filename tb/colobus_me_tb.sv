`timescale 1ns/1ps

module colobus_me_tb;

  localparam int STREAM_DEPTH = 2048;
  localparam int RESULT_DEPTH = 128;
  localparam int PICTURE_WORDS = 16384;
  localparam int NOMINAL_INTERVAL = 4624 / colobus_me_pkg::FINE_LANES + 64;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cb_tvalid = 1'b0;
  logic         cb_tready;
  logic [127:0] cb_tdata = '0;
  logic [1:0]   cb_tuser = '0;
  logic         cb_tlast = 1'b0;
  logic         rf_tvalid;
  logic         rf_tready;
  logic [127:0] rf_tdata;
  logic         rf_tlast;
  logic         rq_valid;
  logic         rq_ready;
  logic [47:0]  rq_data;
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic [63:0]  res_tdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  colobus_me dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cb_tvalid  (cb_tvalid),
    .cb_tready  (cb_tready),
    .cb_tdata   (cb_tdata),
    .cb_tuser   (cb_tuser),
    .cb_tlast   (cb_tlast),
    .rf_tvalid  (rf_tvalid),
    .rf_tready  (rf_tready),
    .rf_tdata   (rf_tdata),
    .rf_tlast   (rf_tlast),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_data    (rq_data),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int dma_beats_sent;
  int dma_reload_beats_sent;
  int dma_beats_owed;
  int dma_requests;
  int dma_errors;

  logic dma_hold = 1'b0;

  refill_dma_model dma (
    .clk               (clk),
    .rst_n             (rst_n),
    .hold_requests     (dma_hold),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_data           (rq_data),
    .rf_tvalid         (rf_tvalid),
    .rf_tready         (rf_tready),
    .rf_tdata          (rf_tdata),
    .rf_tlast          (rf_tlast),
    .beats_sent        (dma_beats_sent),
    .reload_beats_sent (dma_reload_beats_sent),
    .beats_owed        (dma_beats_owed),
    .requests_accepted (dma_requests),
    .errors            (dma_errors)
  );

  // test data
  logic [31:0]  meta [8];
  logic [130:0] stream [STREAM_DEPTH];
  logic [63:0]  expected [RESULT_DEPTH];
  int picture_width = 0;
  int picture_height = 0;
  int stream_a = 0;
  int results_a = 0;
  int stream_b = 0;
  int results_b = 0;
  int blocks_per_row = 0;

  // run settings
  string test_name = "workload";
  string case_name = "workload";
  int seed = 1;
  int latency = 50;
  int latency_spread = 0;
  int sink_low_percent = 0;
  logic sink_phases = 1'b0;
  int trickle_start = 0;
  int trickle_period = 0;
  int trickle_spread = 0;
  int trickle_wait = 0;
  logic sink_bursts = 1'b0;
  int source_gap_percent = 0;
  int source_long_gap_per_mille = 0;
  int refill_gap_percent = 0;
  int refill_long_gap_per_mille = 0;
  int refill_column_period = 1;
  int refill_column_spread = 0;
  int refill_paced_column_percent = 100;
  int refill_paced_repeat_percent = 100;
  int request_ready_percent = 100;
  logic spaced = 1'b0;
  logic offer_at_exit = 1'b0;
  int hold_after_reset = 0;
  int reset_beat = 240;
  int cycle_limit = 100000;
  int cycle_limit_extra = 0;
  int idle_limit = 20000;

  // reset events, taken in the order that a test lists them
  localparam int EVENT_RELOAD = 1;
  localparam int EVENT_PACKET = 2;
  localparam int EVENT_REQUEST = 3;
  localparam int EVENT_BEAT_HELD = 4;
  localparam int EVENT_RESULT = 5;
  localparam int EVENT_RANDOM = 6;
  localparam int EVENT_BACK = 7;
  localparam int EVENT_NEAR = 8;
  localparam int EVENT_IDLE = 9;
  localparam int SWEEP_FIRST = 4;
  localparam int SWEEP_STEPS = 24;
  localparam int HELD_CYCLES = 4;

  int events [$];

  // bench state
  int cycle = 0;
  logic [3:0] reset_history = '0;
  logic was_in_reset = 1'b1;
  logic [31:0] random_state = 32'h2545_f491;
  int error_count = 0;
  logic finished = 1'b0;
  int reset_count = 0;
  int reset_left = 4;
  int release_cycle = -1;
  int offer_cycle = -1;
  int event_index = 0;
  int event_results = 1;
  int event_delay = 0;
  int event_gap = 1;
  int event_armed_cycle = -1;
  int reload_base = -1;
  int held_cycles = 0;
  logic request_hold = 1'b0;
  logic outputs_held = 1'b0;
  int results_since_reset = 0;
  logic first_request_due = 1'b1;
  int first_request_wait = 0;
  logic [47:0] first_request_a;
  logic [47:0] first_request_b;
  logic [47:0] first_request_expected;
  int accept_wait = -1;
  int sweep_latency = -1;
  int sweep_step = 0;

  int source_index = 0;
  int source_stop = 0;
  int next_start = 0;
  int next_stop = 0;
  int pause_index = -1;
  logic source_held = 1'b1;
  int source_gap_left = 0;
  logic in_packet = 1'b0;
  int header_index = 0;
  int rows_accepted = 0;
  int blocks_accepted = 0;
  int first_beat_cycle = -1;
  int last_stream_cycle = 0;

  int sink_phase = 0;
  int sink_phase_left = 0;
  logic first_phase_done = 1'b0;
  int sink_wait = 1000;
  logic sink_draining = 1'b0;
  int burst_cycle = 0;
  logic sink_forced_low = 1'b0;
  int hold_result = 0;
  int hold_start_cycle = -1;
  int hold_minimum = 0;
  int target_header = -1;
  int target_rows = 0;

  int expect_index = 0;
  int expect_stop = 0;
  int results_compared = 0;
  int segment_a_results = 0;
  int mismatches = 0;
  int result_cycle [RESULT_DEPTH];
  int last_result_cycle = -1;
  int last_progress_cycle = 0;
  int drain_left = -1;

  logic         rq_waiting = 1'b0;
  logic [47:0]  rq_waiting_data;
  logic         res_waiting = 1'b0;
  logic [63:0]  res_waiting_data;

  // Clock gate rule for the edge just taken. Every gate gives an edge in each cycle of the unit
  // reset, and none from the first edge after it until a beat has arrived, or once every result
  // is out. The gating bench checks it at each gate cell, and the stall part at each gate of the
  // search unit.
  logic gates_must_run = 1'b0;
  logic gates_must_stop = 1'b0;
  logic gates_quiet = 1'b0;
  int gate_count = 0;
  int gate_reset_edges = 0;
  int gate_stopped_cycles = 0;
  int stall_gate_count = 0;
  int stall_gate_cycles = 0;

  // Stall episodes, counted by a monitor that the gating bench binds to the stall register.
  // Indices of the read paths are coarse, fine and current row, those of the causes underrun and
  // backpressure, and the lengths fall in the bins 1 to 2, 3 to 16, 17 to 256 and over 256 cycles.
  int stall_monitors = 0;
  int stall_episodes = 0;
  int stall_underrun_episodes = 0;
  int stall_backpressure_episodes = 0;
  int stall_both_episodes = 0;
  int stall_cycles = 0;
  int stall_underrun_cycles = 0;
  int stall_backpressure_cycles = 0;
  int stall_back_to_back = 0;
  int stall_in_coarse = 0;
  int stall_in_fine = 0;
  int stall_in_refill = 0;
  int stall_in_merge = 0;
  int stall_on_read [3] = '{0, 0, 0};
  int stall_on_two_reads [3] = '{0, 0, 0};
  int stall_two_reads_by_cause [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  logic [2:0][1:0] two_read_floors = '0;
  string path_names [3] = '{"coarse", "fine", "row"};
  string cause_names [2] = '{"underrun", "backpressure"};
  int stall_held_two [3] = '{0, 0, 0};
  int stall_lengths [4] = '{0, 0, 0, 0};
  int stall_longest = 0;

  function automatic int draw(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  task automatic record_error(input string message);
    error_count++;
    if (error_count <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run(input string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("RUN %s case %s seed %0d: %0d blocks, %0d cycles, %0d resets, %0d results compared, %0d mismatches, %0d errors",
             test_name, case_name, seed, results_compared, cycle, reset_count, results_compared, mismatches,
             error_count + dma_errors);
    if (reason != "" || error_count + dma_errors + mismatches > 0) begin
      if (reason != "") begin
        $display("stopped: %s", reason);
      end
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic string describe(input logic [63:0] beat);
    return $sformatf("block (%0d, %0d) ref %0d mv (%0d, %0d) cost %0d",
                     beat[7:0], beat[15:8], beat[17:16], $signed(beat[30:18]), $signed(beat[43:31]),
                     beat[63:44]);
  endfunction

  // tests
  task automatic select_test();
    case (test_name)
      "workload": begin
        case_name = "workload";
        sink_low_percent = 10;
      end
      "steady": begin
        case_name = "steady";
      end
      "stalls": begin
        // Once the result queue has filled, the sink takes one result about every block time, so
        // most results meet a full queue. Most second fetches come at one beat in 4 to 10 cycles,
        // slower than a fine pass reads new rows, so the pass stalls on one row after another.
        case_name = "stalls";
        sink_low_percent = 30;
        trickle_start = 12000;
        trickle_period = 1350;
        trickle_spread = 500;
        source_gap_percent = 20;
        source_long_gap_per_mille = 3;
        refill_gap_percent = 10;
        refill_long_gap_per_mille = 1;
        refill_column_period = 4;
        refill_column_spread = 6;
        refill_paced_column_percent = 5;
        refill_paced_repeat_percent = 60;
        request_ready_percent = 70;
        latency_spread = 150;
      end
      "two_reads_fine", "two_reads_coarse": begin
        // Every block waits for its windows at these refill latencies, so the passes keep a fixed
        // distance that the latency sets. At 375 cycles a fine pass starts 32 cycles after the
        // one before ends, so its first two window reads are in flight when the winner of that
        // pass arrives. At 786 a coarse pass starts 4 cycles before the winner. The sink empties
        // the result queue in bursts 12,000 cycles apart, so a winner meets a full queue every
        // few blocks.
        case_name = "stall_reads";
        sink_bursts = 1'b1;
        trickle_start = 4000;
        trickle_period = 12000;
        if (test_name == "two_reads_fine") begin
          latency = 375;
          two_read_floors[1][1] = 1'b1;
        end else begin
          latency = 786;
          two_read_floors[0][1] = 1'b1;
        end
      end
      "edges": begin
        // column requests are answered at one beat in three cycles, so a search that waits
        // for a second-fetch row stalls again on the next row
        case_name = "edges";
        refill_column_period = 3;
      end
      "ties", "config": begin
        case_name = test_name;
      end
      "backpressure": begin
        // the sink stays closed long enough to fill the result queue, then takes one result in
        // each period a little longer than a block, so every later result meets a full queue
        // and stops a search that has just started
        case_name = "backpressure";
        trickle_start = 12000;
        trickle_period = 1400;

        // At this refill latency every fine pass from the second until the sink opens starts 31
        // cycles after the one before ends, so the first result to meet the full queue stalls the
        // search while rows 0 and 1 of a pass sit in the two broadcast stages.
        latency = 374;
      end
      "reset_refill": begin
        case_name = "reset";
        events = '{EVENT_RELOAD, EVENT_REQUEST, EVENT_BEAT_HELD};
      end
      "reset_packet": begin
        case_name = "reset";
        events = '{EVENT_PACKET, EVENT_RESULT};
        sink_low_percent = 40;
      end
      "reset_idle": begin
        // a reset once segment A has finished, then a reset in each of the cycles before the
        // first result of segment B is due. Every header waits for the results of all earlier
        // blocks, so refill beats land while no search runs. After every reset the first beat is
        // offered in the first cycle that the engine is out of reset, while both output ports are
        // held, and the DMA answers in the cycle after a request.
        case_name = "reset";
        events = '{EVENT_IDLE};
        spaced = 1'b1;
        offer_at_exit = 1'b1;
        hold_after_reset = 64;
        latency = 1;
        cycle_limit_extra = (SWEEP_STEPS + 1) * 8000;
      end
      "reset_twice": begin
        case_name = "reset";
        events = '{EVENT_RANDOM, EVENT_BACK, EVENT_RANDOM, EVENT_NEAR};
        sink_low_percent = 30;
        sink_phases = 1'b1;
        source_gap_percent = 20;
        refill_gap_percent = 20;
        request_ready_percent = 60;
        latency_spread = 250;
      end
      default: begin
        finish_run({"unknown test ", test_name});
      end
    endcase
  endtask

  // a header followed by its 16 rows
  function automatic logic complete_packet(input int index);
    logic complete;
    complete = stream[index][129:128] == 2'd1;
    for (int row = 1; row <= 16; row++) begin
      if (stream[index + row][129:128] != 2'd0) begin
        complete = 1'b0;
      end
    end
    return complete;
  endfunction

  // strip 0 of the reference 0 reload for the first complete block packet in a segment
  function automatic logic [47:0] first_request(input int start, input int stop);
    logic [15:0] x;
    logic [15:0] y;
    for (int i = start; i + 16 < stop; i++) begin
      if (complete_packet(i)) begin
        x = {4'd0, stream[i][7:0], 4'd0} + {{4{stream[i][27]}}, stream[i][27:16]} - 16'd64;
        y = {4'd0, stream[i][15:8], 4'd0} + {{4{stream[i][39]}}, stream[i][39:28]} - 16'd32;
        return {3'd0, 7'd16, 4'd9, y, x, 2'd0};
      end
    end
    return '0;
  endfunction

  task automatic load_case();
    string directory;
    int blocks;
    directory = {"tests/cases/", case_name, "/"};
    foreach (meta[i]) begin
      meta[i] = '0;
    end
    $readmemh({directory, "meta.hex"}, meta);
    if (meta[0] == 0) begin
      finish_run({"no case in ", directory});
      return;
    end
    picture_width = int'(meta[0]);
    picture_height = int'(meta[1]);
    stream_a = int'(meta[2]);
    results_a = int'(meta[3]);
    stream_b = int'(meta[4]);
    results_b = int'(meta[5]);
    blocks_per_row = int'(meta[6]);
    if (picture_width < 16 || picture_width % 16 != 0 || picture_height < 1 ||
        3 * picture_width * picture_height / 16 > PICTURE_WORDS ||
        stream_a + stream_b > STREAM_DEPTH || results_a + results_b > RESULT_DEPTH ||
        stream_a < 1 || results_a < 1) begin
      $display("meta: %0d x %0d pels, streams %0d and %0d beats, results %0d and %0d",
               picture_width, picture_height, stream_a, stream_b, results_a, results_b);
      finish_run("case exceeds the bench arrays");
      return;
    end
    if (events.size() > 0 && (stream_b < 1 || results_b < 1)) begin
      finish_run("reset test on a case without segment B");
      return;
    end
    $readmemh({directory, "stream.hex"}, stream);
    $readmemh({directory, "results.hex"}, expected);
    first_request_a = first_request(0, stream_a);
    first_request_b = first_request(stream_a, stream_a + stream_b);
    first_request_expected = first_request_a;
    dma.configure({directory, "picture.hex"}, picture_width, picture_height, latency, latency_spread,
                  refill_gap_percent, refill_long_gap_per_mille, request_ready_percent,
                  refill_column_period, refill_column_spread, refill_paced_column_percent,
                  refill_paced_repeat_percent, seed);

    source_index = 0;
    source_stop = stream_a;
    expect_index = 0;
    expect_stop = results_a;
    blocks = results_a + results_b;
    cycle_limit = 30000 + blocks * (sink_phases ? 12000 : 4000) + cycle_limit_extra;
  endtask

  // the chosen packet lies at least eight blocks after the held result, so that the result queue
  // fills and the search stalls before the reset
  task automatic plan_packet_reset();
    int headers [$];
    int choice;
    for (int i = 0; i + 16 < stream_a; i++) begin
      if (complete_packet(i)) begin
        headers.push_back(i);
      end
    end
    if (headers.size() == 0) begin
      finish_run("no complete block packet in segment A");
      return;
    end
    hold_result = draw(3);
    choice = hold_result + 8 + draw(3);
    if (choice > headers.size() - 1) begin
      choice = headers.size() - 1;
    end
    if (hold_result > choice) begin
      hold_result = choice;
    end
    target_header = headers[choice];
    target_rows = 1 + draw(15);
    pause_index = target_header + 1 + target_rows;
    hold_minimum = 12 * NOMINAL_INTERVAL;
    cycle_limit += hold_minimum;
    $display("reset_packet: results held from result %0d, reset after row %0d of the packet at beat %0d",
             hold_result, target_rows, target_header);
  endtask

  // reset at its minimum length
  task automatic begin_reset();
    rst_n <= 1'b0;
    reset_left = 4;
    reset_count++;
    accept_wait = -1;
    request_hold = 1'b0;
    if (events[event_index] == EVENT_PACKET) begin
      // the upstream is not reset, so it keeps offering the interrupted packet through the reset
      // and then finishes it, and the engine must drop those rows
      source_stop = target_header + 17;
      next_start = stream_a;
      next_stop = stream_a + stream_b;
    end else begin
      cb_tvalid <= 1'b0;
      source_held = 1'b1;
      source_gap_left = 0;
      source_index = stream_a;
      source_stop = stream_a + stream_b;
      next_start = 0;
      next_stop = 0;
    end
    pause_index = -1;
    in_packet = 1'b0;
    $display("reset %0d at cycle %0d: %0d results compared, stream beat %0d, refill beats owed %0d, reload beats sent %0d, valid and ready cb %b%b rf %b%b rq %b%b res %b%b",
             reset_count, cycle, results_compared, source_index, dma_beats_owed, dma_reload_beats_sent,
             cb_tvalid, cb_tready, rf_tvalid, rf_tready, rq_valid, rq_ready, res_tvalid, res_tready);
  endtask

  task automatic prepare_event();
    event_armed_cycle = -1;
    reload_base = -1;
    held_cycles = 0;
    if (event_index < events.size()) begin
      case (events[event_index])
        EVENT_RANDOM: begin
          event_results = 1 + draw(3);
          event_delay = draw(500);
        end
        EVENT_BACK: event_gap = 1;
        EVENT_NEAR: event_gap = 2 + draw(5);
        default: begin
        end
      endcase
    end
  endtask

  task automatic reset_at_event();
    begin_reset();
    event_index++;
    prepare_event();
  endtask

  initial begin
    real period_ns;
    int period_ps;
    real high_ns;
    real low_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.673;
    end
    select_test();
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("reset_beat=%d", reset_beat));
    random_state = 32'h2545_f491 ^ (seed * 32'h2c1b_3c6d);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!finished) begin
      load_case();
    end
    if (!finished) begin
      $display("RUN %s case %s seed %0d: %0d x %0d pels, %0d + %0d results, refill latency %0d to %0d, fine lanes %0d",
               test_name, case_name, seed, picture_width, picture_height, results_a, results_b, latency,
               latency + latency_spread, colobus_me_pkg::FINE_LANES);
    end
    if (!finished && events.size() > 0 && events[0] == EVENT_PACKET) begin
      plan_packet_reset();
    end
    prepare_event();
    if (finished) begin
      wait (1'b0);
    end

    // Assertions in the RTL are disabled by an unknown reset but not by a random one, so they
    // stay off until the reset has reached every unit.
    $assertoff;

    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    logic in_reset;
    logic armed;
    logic cb_moved;
    logic res_moved;
    logic rq_moved;
    logic rf_moved;
    logic result_ready;

    cycle++;
    reset_history = {reset_history[2:0], rst_n};

    // the unit resets are known from the fourth edge on
    if (cycle == 4) begin
      $asserton;
    end

    // the engine holds its ports quiet from three edges after rst_n is first sampled low
    // until two edges after it is first sampled high
    in_reset = !reset_history[3];
    armed = cycle >= 4;

    // output checks
    if (armed) begin
      if ($isunknown({cb_tready, rf_tready, rq_valid, res_tvalid})) begin
        record_error($sformatf("unknown control output: cb_tready %b rf_tready %b rq_valid %b res_tvalid %b",
                               cb_tready, rf_tready, rq_valid, res_tvalid));
      end
      if (rq_valid === 1'b1 && $isunknown(rq_data)) begin
        record_error("unknown bits in rq_data");
      end
      if (res_tvalid === 1'b1 && $isunknown(res_tdata)) begin
        record_error("unknown bits in res_tdata");
      end
      if (in_reset && (cb_tready !== 1'b0 || rf_tready !== 1'b0 || rq_valid !== 1'b0 || res_tvalid !== 1'b0)) begin
        record_error($sformatf("port open in reset: cb_tready %b rf_tready %b rq_valid %b res_tvalid %b",
                               cb_tready, rf_tready, rq_valid, res_tvalid));
      end
      if (rq_waiting && !in_reset && (rq_valid !== 1'b1 || rq_data !== rq_waiting_data)) begin
        record_error($sformatf("request dropped or changed before rq_ready: %h to %b %h",
                               rq_waiting_data, rq_valid, rq_data));
      end
      if (res_waiting && !in_reset && (res_tvalid !== 1'b1 || res_tdata !== res_waiting_data)) begin
        record_error($sformatf("result dropped or changed before res_tready: %h to %b %h",
                               res_waiting_data, res_tvalid, res_tdata));
      end
    end

    // the inputs are ready and the outputs empty in the first cycle out of reset
    if (release_cycle >= 0 && cycle == release_cycle + 4 &&
        (cb_tready !== 1'b1 || rf_tready !== 1'b1 || rq_valid !== 1'b0 || res_tvalid !== 1'b0)) begin
      record_error($sformatf("ports in the first cycle after reset: cb_tready %b rf_tready %b rq_valid %b res_tvalid %b",
                             cb_tready, rf_tready, rq_valid, res_tvalid));
    end
    rq_waiting = armed && rq_valid === 1'b1 && rq_ready !== 1'b1;
    rq_waiting_data = rq_data;
    res_waiting = armed && res_tvalid === 1'b1 && res_tready !== 1'b1;
    res_waiting_data = res_tdata;

    cb_moved = cb_tvalid && cb_tready === 1'b1;
    res_moved = armed && res_tvalid === 1'b1 && res_tready;
    rq_moved = rq_valid === 1'b1 && rq_ready === 1'b1;
    rf_moved = rf_tvalid === 1'b1 && rf_tready === 1'b1;
    if (cb_moved || res_moved || rq_moved || rf_moved || res_waiting) begin
      last_progress_cycle = cycle;
    end

    // results after a reset are those of segment B
    if (armed && in_reset && !was_in_reset && reset_count > 0) begin
      if (expect_stop == results_a) begin
        segment_a_results = expect_index;
      end
      expect_index = results_a;
      expect_stop = results_a + results_b;
      blocks_accepted = 0;
      results_since_reset = 0;
      first_request_due = 1'b1;
      first_request_wait = 0;
      first_request_expected = first_request_b;
    end
    was_in_reset = in_reset;

    // every request before the reset is cancelled, so the first one after it starts the reload
    // of reference 0 for the first complete packet
    if (first_request_due && !in_reset && rq_valid === 1'b1) begin
      if (rq_moved) begin
        first_request_due = 1'b0;
        if (rq_data !== first_request_expected) begin
          record_error($sformatf("first request after reset is %h, expected %h", rq_data, first_request_expected));
        end
      end else begin
        first_request_wait++;
      end
    end

    // clock gates
    gates_must_run = armed && in_reset;
    gates_must_stop = armed && !in_reset && (gates_quiet || drain_left > 0 && drain_left <= 168);
    if (in_reset) begin
      gates_quiet = 1'b1;
    end
    if (cb_moved || rf_moved) begin
      gates_quiet = 1'b0;
    end

    // scoreboard
    if (res_moved) begin
      if (expect_index >= expect_stop) begin
        record_error($sformatf("unexpected result %s (%h)", describe(res_tdata), res_tdata));
      end else begin
        if (res_tdata !== expected[expect_index]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("MISMATCH result %0d at cycle %0d", expect_index, cycle);
            $display("  got      %h  %s", res_tdata, describe(res_tdata));
            $display("  expected %h  %s", expected[expect_index], describe(expected[expect_index]));
          end
        end
        result_cycle[expect_index] = cycle;
        expect_index++;
        results_compared++;
        results_since_reset++;
        last_result_cycle = cycle;
      end
    end

    // current-block source: beat moved
    if (cb_moved) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_stream_cycle = cycle;
      if (reset_count > 0 && accept_wait < 0 && release_cycle >= 0 && reset_left == 0) begin
        accept_wait = cycle - (release_cycle + 4);
      end
      case (cb_tuser)
        2'd1: begin
          in_packet = 1'b1;
          header_index = source_index;
          rows_accepted = 0;
        end
        2'd0: begin
          if (in_packet) begin
            rows_accepted++;
            if (rows_accepted == 16) begin
              in_packet = 1'b0;
              blocks_accepted++;
            end
          end
        end
        2'd2: begin
          in_packet = 1'b0;
        end
        default: begin
        end
      endcase
      source_index++;
      if (source_index >= source_stop && next_stop > next_start) begin
        source_index = next_start;
        source_stop = next_stop;
        next_start = 0;
        next_stop = 0;
      end
    end

    // reset control
    if (reset_left > 0 && !rst_n) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        release_cycle = cycle;
        sink_forced_low = 1'b0;
        if (offer_at_exit) begin
          offer_cycle = cycle + 3;
        end else begin
          source_held = 1'b0;
        end
      end
    end else if (rst_n && event_index < events.size()) begin
      case (events[event_index])
        EVENT_RELOAD: begin
          // count reload beats from the first result on, so that the reset lands while searches run
          if (reload_base < 0 && results_since_reset > 0) begin
            reload_base = dma_reload_beats_sent;
          end
          if (reload_base >= 0 && dma_reload_beats_sent - reload_base >= reset_beat) begin
            if (dma_beats_owed == 0) begin
              record_error("no reload in progress at the reset point");
            end
            reset_at_event();
          end
        end
        EVENT_PACKET: begin
          if (!sink_forced_low && hold_start_cycle < 0 && expect_index >= hold_result) begin
            sink_forced_low = 1'b1;
            hold_start_cycle = cycle;
          end
          // if the engine stops taking the stream before the chosen row, reset where the stream stands
          if (hold_start_cycle >= 0 && cycle - hold_start_cycle >= hold_minimum &&
              (source_index == pause_index && !cb_tvalid || cycle - last_stream_cycle >= 1000)) begin
            if (!in_packet) begin
              $display("note: the stream stopped at beat %0d between packets, so the reset falls there",
                       source_index);
            end
            $display("reset_packet: results held for %0d cycles, %0d rows of the packet at beat %0d accepted",
                     cycle - hold_start_cycle, rows_accepted, header_index);
            reset_at_event();
          end
        end
        EVENT_REQUEST: begin
          // the DMA holds rq_ready low once a result has come, and the reset falls while a request waits
          request_hold = results_since_reset > 0;
          held_cycles = request_hold && rq_valid === 1'b1 ? held_cycles + 1 : 0;
          if (held_cycles >= HELD_CYCLES) begin
            reset_at_event();
          end
        end
        EVENT_BEAT_HELD: begin
          held_cycles = results_since_reset > 0 && rf_tvalid === 1'b1 && rf_tready === 1'b0 ? held_cycles + 1 : 0;
          if (held_cycles >= HELD_CYCLES) begin
            reset_at_event();
          end
        end
        EVENT_RESULT: begin
          if (results_since_reset > 0 && res_tvalid === 1'b1 && res_tready === 1'b0) begin
            reset_at_event();
          end
        end
        EVENT_RANDOM: begin
          if (event_armed_cycle < 0 && results_since_reset >= event_results) begin
            event_armed_cycle = cycle;
          end
          if (expect_index == expect_stop || event_armed_cycle >= 0 && cycle >= event_armed_cycle + event_delay) begin
            reset_at_event();
          end
        end
        EVENT_BACK, EVENT_NEAR: begin
          if (cycle == release_cycle + event_gap) begin
            reset_at_event();
          end
        end
        EVENT_IDLE: begin
          if (reset_count == 0 && expect_index == results_a && source_index >= stream_a &&
              cycle - last_result_cycle >= 300) begin
            begin_reset();
          end else if (reset_count > 0) begin
            // the timing after a reset repeats exactly, so the delay to the first result is
            // taken once and each later reset falls one cycle earlier
            if (sweep_latency < 0 && expect_index > results_a) begin
              sweep_latency = last_result_cycle - release_cycle;
              $display("reset_idle: first result %0d cycles after release", sweep_latency);
              begin_reset();
            end else if (sweep_latency >= 0 && cycle == release_cycle + sweep_latency - SWEEP_FIRST - sweep_step) begin
              sweep_step++;
              if (sweep_step == SWEEP_STEPS) begin
                reset_at_event();
              end else begin
                begin_reset();
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
    if (offer_cycle == cycle) begin
      source_held = 1'b0;
    end

    // output ports held after reset, and the request port held for a reset event
    outputs_held = hold_after_reset > 0 && (!rst_n || reset_left > 0 || cycle < release_cycle + hold_after_reset);
    dma_hold <= outputs_held || request_hold;

    // current-block source: next beat
    if (!cb_tvalid || cb_moved) begin
      if (source_gap_left > 0) begin
        source_gap_left--;
      end else if (source_long_gap_per_mille > 0 && draw(1000) < source_long_gap_per_mille) begin
        source_gap_left = 20 + draw(280);
      end
      if (!source_held && source_index < source_stop && source_index != pause_index && source_gap_left == 0 &&
          !(spaced && stream[source_index][129:128] == 2'd1 &&
            expect_index - (expect_stop == results_a ? 0 : results_a) < blocks_accepted) &&
          !(source_gap_percent > 0 && draw(100) < source_gap_percent)) begin
        cb_tvalid <= 1'b1;
        cb_tdata <= stream[source_index][127:0];
        cb_tuser <= stream[source_index][129:128];
        cb_tlast <= stream[source_index][130];
      end else begin
        cb_tvalid <= 1'b0;
      end
    end

    // result sink
    if (sink_phases) begin
      // open, closed and trickle phases of random length. A trickle phase takes one result after a
      // random wait of about a block time, so the result queue stays near full and the stall rises
      // for most blocks and falls at random.
      if (sink_phase_left == 0) begin
        sink_phase = first_phase_done ? draw(6) : 1;
        case (sink_phase)
          0: sink_phase_left = 100 + draw(500);
          1: sink_phase_left = first_phase_done ? 2000 + draw(4000) : 10000 + draw(4000);
          default: sink_phase_left = 5000 + draw(10000);
        endcase
        first_phase_done = 1'b1;
      end else begin
        sink_phase_left--;
      end
      case (sink_phase)
        0: result_ready = draw(100) >= sink_low_percent;
        1: result_ready = 1'b0;
        default: result_ready = cycle - last_result_cycle >= sink_wait;
      endcase
      if (res_moved) begin
        sink_wait = 800 + draw(2400);
      end
    end else if (sink_bursts) begin
      if (!sink_draining && cycle >= trickle_start && cycle - burst_cycle >= trickle_period) begin
        sink_draining = 1'b1;
        burst_cycle = cycle;
      end else if (sink_draining && res_tvalid !== 1'b1 && cycle - burst_cycle > 2) begin
        sink_draining = 1'b0;
      end
      result_ready = sink_draining;
    end else if (trickle_period > 0) begin
      result_ready = cycle >= trickle_start && cycle - last_result_cycle >= trickle_period + trickle_wait &&
                     !(sink_low_percent > 0 && draw(100) < sink_low_percent);
      if (res_moved && trickle_spread > 0) begin
        trickle_wait = draw(trickle_spread + 1);
      end
    end else begin
      result_ready = !(sink_low_percent > 0 && draw(100) < sink_low_percent);
    end
    res_tready <= result_ready && !sink_forced_low && !outputs_held;

    // end of run
    if (drain_left > 0) begin
      drain_left--;
      if (drain_left == 0) begin
        report();
      end
    end else if (drain_left < 0 && rst_n && reset_left == 0 && expect_index == expect_stop &&
                 source_index >= source_stop && next_stop <= next_start) begin
      if (event_index >= events.size()) begin
        drain_left = 200;
      end else if (events[event_index] != EVENT_IDLE && events[event_index] != EVENT_RANDOM) begin
        finish_run($sformatf("the stream ended before reset event %0d", event_index + 1));
      end
    end

    // watchdog
    if (cycle >= cycle_limit) begin
      finish_run($sformatf("watchdog: %0d cycles", cycle_limit));
    end
    if (cycle - last_progress_cycle >= idle_limit && !sink_forced_low) begin
      finish_run($sformatf("no transfer on any port for %0d cycles (stream beat %0d, refill beats owed %0d)",
                           idle_limit, source_index, dma_beats_owed));
    end
  end

  // figures
  task automatic report();
    int blocks;
    int cycles;
    int first;
    int row_start;
    if (test_name == "workload" && results_compared > 0) begin
      blocks = results_compared;
      cycles = last_result_cycle - first_beat_cycle;
      $display("workload: %0d blocks in %0d cycles from the first stream beat to the last result", blocks, cycles);
      $display("FIGURE cycles_per_block %0d", (cycles + blocks - 1) / blocks);
    end
    if (test_name == "steady") begin
      row_start = results_a > blocks_per_row && blocks_per_row > 0 ? results_a - blocks_per_row : 0;
      first = row_start + (results_a - row_start) / 2;
      if (results_a - 1 - first < 1) begin
        first = results_a - 2;
      end
      if (first < 0) begin
        record_error("steady case has fewer than two results");
      end else begin
        cycles = result_cycle[results_a - 1] - result_cycle[first];
        $display("steady: results %0d to %0d, %0d cycles", first, results_a - 1, cycles);
        $display("FIGURE steady_interval %0d", (cycles + results_a - 2 - first) / (results_a - 1 - first));
      end
      $display("FIGURE fine_lanes %0d", colobus_me_pkg::FINE_LANES);
    end
    if (events.size() > 0) begin
      $display("reset: %0d of %0d segment A results sent, first stream beat taken %0d cycles after the engine left reset",
               segment_a_results, results_a, accept_wait);
      if (accept_wait < 0 || accept_wait > 16 || offer_at_exit && accept_wait != 0) begin
        record_error("the engine did not take the stream soon after reset");
      end
    end
    if (hold_after_reset > 0) begin
      $display("reset: the first request after the last reset waited %0d cycles for rq_ready", first_request_wait);
      if (first_request_wait == 0) begin
        record_error("the first request after reset came after the output ports were released");
      end
    end
    if (gate_count > 0) begin
      $display("clock gates: %0d gates, %0d edges in reset, %0d cycles stopped as required",
               gate_count, gate_reset_edges, gate_stopped_cycles);
      $display("clock gates in a stall: %0d gates, %0d cycles stopped as required",
               stall_gate_count, stall_gate_cycles);
    end
    if (stall_monitors > 0 && test_name == "stalls") begin
      $display("stall lengths: %0d of 1 to 2 cycles, %0d of 3 to 16, %0d of 17 to 256, %0d longer, longest %0d",
               stall_lengths[0], stall_lengths[1], stall_lengths[2], stall_lengths[3], stall_longest);
      $display("stall starts: %0d in a coarse pass, %0d in a fine pass, with reads in flight on the coarse, fine and current-row paths %0d, %0d and %0d (two reads %0d, %0d and %0d)",
               stall_in_coarse, stall_in_fine, stall_on_read[0], stall_on_read[1], stall_on_read[2],
               stall_on_two_reads[0], stall_on_two_reads[1], stall_on_two_reads[2]);
      $display("stall episodes with refill beats taken %0d, with quarter merges %0d, with two rows in the coarse, fine and current-row skids %0d, %0d and %0d, of both causes %0d",
               stall_in_refill, stall_in_merge, stall_held_two[0], stall_held_two[1], stall_held_two[2],
               stall_both_episodes);
      $display("FIGURE stall_episodes %0d", stall_episodes);
      $display("FIGURE stall_underrun_episodes %0d", stall_underrun_episodes);
      $display("FIGURE stall_backpressure_episodes %0d", stall_backpressure_episodes);
      $display("FIGURE stall_back_to_back %0d", stall_back_to_back);
      $display("FIGURE stall_cycles %0d", stall_cycles);
      $display("FIGURE stall_underrun_cycles %0d", stall_underrun_cycles);
      $display("FIGURE stall_backpressure_cycles %0d", stall_backpressure_cycles);

      // fail a stall run that has thinned out, because it would still pass while testing far less
      if (stall_underrun_episodes < 100 || stall_backpressure_episodes < 10 || stall_back_to_back < 10) begin
        record_error($sformatf("too few stalls: %0d from underrun, %0d from backpressure, %0d back to back (floors 100, 10 and 10)",
                               stall_underrun_episodes, stall_backpressure_episodes, stall_back_to_back));
      end
    end
    if (stall_monitors > 0 && (test_name == "stalls" || two_read_floors != '0)) begin
      for (int path = 0; path < 3; path++) begin
        for (int cause = 0; cause < 2; cause++) begin
          $display("FIGURE stall_two_reads_%s_%s %0d", path_names[path], cause_names[cause],
                   stall_two_reads_by_cause[path][cause]);
          if (two_read_floors[path][cause] && stall_two_reads_by_cause[path][cause] == 0) begin
            record_error($sformatf("no stall from %s rose with two %s reads in flight", cause_names[cause],
                                   path_names[path]));
          end
        end
      end
    end
    $display("refill: %0d requests, %0d beats since the last reset, %0d still owed",
             dma_requests, dma_beats_sent, dma_beats_owed);
    finish_run("");
  endtask

endmodule
