`timescale 1ns/1ps

module refill_dma_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_requests,

  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [47:0]  rq_data,

  output logic         rf_tvalid,
  input  logic         rf_tready,
  output logic [127:0] rf_tdata,
  output logic         rf_tlast,

  output int           beats_sent,
  output int           reload_beats_sent,
  output int           beats_owed,
  output int           requests_accepted,
  output int           errors
);

  localparam int PICTURE_WORDS = 16384;
  localparam int QUEUE_DEPTH = 64;
  localparam int RECENT_DEPTH = 32;

  // picture and behaviour
  logic [127:0] picture [PICTURE_WORDS];
  int picture_width = 16;
  int picture_height = 16;
  int latency = 50;
  int latency_spread = 0;
  int gap_percent = 0;
  int long_gap_per_mille = 0;
  int ready_percent = 100;
  int column_period = 1;
  int column_spread = 0;
  int paced_column_percent = 100;
  int paced_repeat_percent = 100;
  logic [31:0] random_state = 32'h1234_5678;

  // request queue
  int queue_ref    [QUEUE_DEPTH];
  int queue_x      [QUEUE_DEPTH];
  int queue_y      [QUEUE_DEPTH];
  int queue_width  [QUEUE_DEPTH];
  int queue_height [QUEUE_DEPTH];
  int queue_due    [QUEUE_DEPTH];
  logic queue_paced [QUEUE_DEPTH];
  int queue_head = 0;
  logic [47:0] recent [RECENT_DEPTH];
  int recent_next = 0;
  int queue_count = 0;
  int head_beat = 0;

  int cycle = 0;
  int gap_left = 0;
  int column_wait = 0;
  int sent_count = 0;
  int reload_sent_count = 0;
  int owed_count = 0;
  int accepted_count = 0;
  int error_count = 0;

  task automatic configure(input string picture_file, input int width, input int height,
                           input int latency_cycles, input int spread, input int gaps,
                           input int long_gaps, input int ready, input int column_cycles,
                           input int column_extra, input int paced_columns, input int paced_repeats,
                           input int seed);
    $readmemh(picture_file, picture);
    picture_width = width;
    picture_height = height;
    latency = latency_cycles;
    latency_spread = spread;
    gap_percent = gaps;
    long_gap_per_mille = long_gaps;
    ready_percent = ready;
    column_period = column_cycles;
    column_spread = column_extra;
    paced_column_percent = paced_columns;
    paced_repeat_percent = paced_repeats;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  function automatic int draw(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  // edge clamping
  function automatic logic [7:0] pel(input int reference, input int x, input int y);
    int column;
    int row;
    logic [127:0] word;
    column = x < 0 ? 0 : (x >= picture_width ? picture_width - 1 : x);
    row = y < 0 ? 0 : (y >= picture_height ? picture_height - 1 : y);
    word = picture[reference * (picture_height * picture_width / 16) + row * (picture_width / 16) + column / 16];
    return word[8 * (column % 16) +: 8];
  endfunction

  function automatic logic [127:0] beat_data(input int slot, input int beat);
    logic [127:0] data;
    int x;
    int y;
    x = queue_x[slot] + 16 * (beat % queue_width[slot]);
    y = queue_y[slot] + beat / queue_width[slot];
    for (int i = 0; i < 16; i++) begin
      data[8 * i +: 8] = pel(queue_ref[slot], x + i, y);
    end
    return data;
  endfunction

  task automatic accept_request(input logic [47:0] request);
    int slot;
    int width;
    int height;
    logic repeated;
    int paced_percent;
    width = int'(request[37:34]);
    height = int'(request[44:38]);
    if (request[1:0] == 2'd3 || !(width == 1 || width == 9) || height != 16 || request[47:45] != 0) begin
      $display("ERROR refill request %h at cycle %0d: ref %0d, width %0d, height %0d, reserved %0d",
               request, cycle, request[1:0], width, height, request[47:45]);
      error_count++;
    end
    if (width == 0 || height == 0) begin
      return;
    end
    slot = (queue_head + queue_count) % QUEUE_DEPTH;
    queue_ref[slot] = int'(request[1:0]) % 3;
    queue_x[slot] = int'($signed(request[17:2]));
    queue_y[slot] = int'($signed(request[33:18]));
    queue_width[slot] = width;
    queue_height[slot] = height;
    queue_due[slot] = cycle + latency + (latency_spread > 0 ? draw(latency_spread + 1) : 0);

    // a rectangle asked for again is a second fetch
    repeated = 1'b0;
    foreach (recent[i]) begin
      repeated |= recent[i] == request;
    end
    recent[recent_next] = request;
    recent_next = (recent_next + 1) % RECENT_DEPTH;
    paced_percent = repeated ? paced_repeat_percent : paced_column_percent;
    queue_paced[slot] = width == 1 && (paced_percent >= 100 || draw(100) < paced_percent);

    queue_count++;
    accepted_count++;
    owed_count += width * height;
  endtask

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // a reset of the channel cancels every request and every beat still owed
      queue_head = 0;
      queue_count = 0;
      head_beat = 0;
      owed_count = 0;
      gap_left = 0;
      column_wait = 0;
      recent = '{default: '0};
      recent_next = 0;
      sent_count = 0;
      reload_sent_count = 0;
      rf_tvalid <= 1'b0;
      rf_tlast <= 1'b0;
    end else begin

      // beat moved
      if (rf_tvalid && rf_tready) begin
        sent_count++;
        owed_count--;
        if (queue_width[queue_head] == 9) begin
          reload_sent_count++;
        end else if (queue_paced[queue_head]) begin
          column_wait = column_period + (column_spread > 0 ? draw(column_spread + 1) : 0);
        end else begin
          column_wait = 1;
        end
        head_beat++;
        if (head_beat == queue_width[queue_head] * queue_height[queue_head]) begin
          head_beat = 0;
          queue_head = (queue_head + 1) % QUEUE_DEPTH;
          queue_count--;
        end
      end

      // new request
      if (rq_valid && rq_ready) begin
        accept_request(rq_data);
      end

      // next beat
      if (!rf_tvalid || rf_tready) begin
        if (column_wait > 0) begin
          column_wait--;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else if (long_gap_per_mille > 0 && draw(1000) < long_gap_per_mille) begin
          gap_left = 20 + draw(200);
        end
        if (queue_count > 0 && cycle + 1 >= queue_due[queue_head] && gap_left == 0 && column_wait == 0 &&
            !(gap_percent > 0 && draw(100) < gap_percent)) begin
          rf_tvalid <= 1'b1;
          rf_tdata <= beat_data(queue_head, head_beat);
          rf_tlast <= head_beat == queue_width[queue_head] * queue_height[queue_head] - 1;
        end else begin
          rf_tvalid <= 1'b0;
        end
      end
    end

    rq_ready <= !hold_requests && queue_count < QUEUE_DEPTH && (ready_percent >= 100 || draw(100) < ready_percent);

    beats_sent <= sent_count;
    reload_beats_sent <= reload_sent_count;
    beats_owed <= owed_count;
    requests_accepted <= accepted_count;
    errors <= error_count;
  end

endmodule
