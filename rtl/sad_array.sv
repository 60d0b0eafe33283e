module sad_array #(
  parameter int POSITIONS = 17,
  parameter int LANES = 8,
  parameter int PELS = 16,
  parameter int ROWS = 16,
  parameter int STEPS = 17,
  parameter int READS = 1,
  parameter int DRAIN_STEPS = 17,
  parameter int ACC_WIDTH = 16,
  parameter int TAG_WIDTH = 1,
  localparam int BASE_WIDTH = $clog2(POSITIONS),
  localparam int STEP_WIDTH = $clog2(STEPS),
  localparam int ROW_WIDTH = $clog2(ROWS),
  localparam int SPAN = POSITIONS + PELS - 1
) (
  input  logic                                  clk,
  input  logic                                  lane_clk,
  input  logic                                  reset,
  input  logic                                  stall,
  input  logic                                  scan_en,
  input  logic                                  in_valid,
  input  logic                                  in_first,
  input  logic                                  in_last,
  input  logic [BASE_WIDTH-1:0]                 in_base,
  input  logic [STEP_WIDTH-1:0]                 in_step,
  input  logic [ROW_WIDTH-1:0]                  in_row,
  input  logic                                  in_advance,
  input  logic                                  in_load,
  input  logic [TAG_WIDTH-1:0]                  in_tag,
  input  logic [SPAN-1:0][7:0]                  window_data,
  output logic                                  window_load,
  input  logic [PELS-1:0][7:0]                  current_data,
  output logic                                  busy,
  output logic                                  drain_valid,
  output logic                                  drain_first,
  output logic                                  drain_last,
  output logic [STEP_WIDTH-1:0]                 drain_step,
  output logic [TAG_WIDTH-1:0]                  drain_tag,
  output logic [READS-1:0][ACC_WIDTH-1:0]       drain_value,
  output logic [READS-1:0][BASE_WIDTH-1:0]      drain_position,
  output logic [READS-1:0]                      drain_mask
);

  localparam int SUM_WIDTH = 8 + $clog2(PELS);
  localparam int LANE_STAGES = (PELS == 16) ? 4 : 3;
  localparam int ACC_STAGE = 2 + LANE_STAGES;
  localparam int LAST_RECORD = ACC_STAGE - 1;
  localparam int SHIFT_PELS = LANES + PELS - 1;
  localparam int ROW_SADS = POSITIONS * ROWS * STEPS;
  localparam int RECORDS = (ROW_SADS + LANES - 1) / LANES;
  localparam int LAST_LANES = ROW_SADS - (RECORDS - 1) * LANES;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_STEPS + 1);
  localparam int COPIES = PELS / 4;

  // pipeline records, index 0 at the window load, 1 at the shifters, 2 at the lanes
  logic [LAST_RECORD:0]                  record_valid;
  logic [LAST_RECORD:0]                  record_first;
  logic [LAST_RECORD:0]                  record_last;
  logic [LAST_RECORD:0][BASE_WIDTH-1:0]  record_base;
  logic [LAST_RECORD:0][STEP_WIDTH-1:0]  record_step;
  logic [LAST_RECORD:0][ROW_WIDTH-1:0]   record_row;
  logic [1:0]                            record_advance;
  logic                                  record_load;
  logic [LAST_RECORD:0][TAG_WIDTH-1:0]   record_tag;

  logic [SPAN-1:0][7:0]                  window_a;
  logic [SPAN-1:0][7:0]                  window_b;
  logic [PELS-1:0][7:0]                  current_a;
  logic [PELS-1:0][7:0]                  current_b;
  logic [SHIFT_PELS-1:0][7:0]            shifted_a;
  logic [SHIFT_PELS-1:0][7:0]            shifted_b;
  logic [LANES-1:0][COPIES-1:0]          second_pair;
  logic [LANES-1:0][SUM_WIDTH-1:0]       lane_sum;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[LAST_RECORD-1:0], in_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    record_first <= {record_first[LAST_RECORD-1:0], in_first};
    record_last <= {record_last[LAST_RECORD-1:0], in_last};
    record_base <= {record_base[LAST_RECORD-1:0], in_base};
    record_step <= {record_step[LAST_RECORD-1:0], in_step};
    record_row <= {record_row[LAST_RECORD-1:0], in_row};
    record_advance <= {record_advance[0], in_advance};
    record_load <= in_load;
    record_tag <= {record_tag[LAST_RECORD-1:0], in_tag};
  end

  // window rows of the first and second pair of a record
  logic window_advance;

  assign window_load = record_valid[0] & record_load;
  assign window_advance = record_valid[0] & record_advance[0];

  // the rows load once per window-row read, so they run on gates of their own
  logic window_clk;
  logic current_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((window_advance & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_advance) begin
      window_a <= window_b;
      window_b <= window_data;
    end
  end

  // current rows move one stage later, in step with the shifter outputs
  logic current_load;

  assign current_load = record_valid[1] & record_advance[1];

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((current_load & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (current_load) begin
      current_a <= current_b;
      current_b <= current_data;
    end
  end

  // lane k takes position base + k of the first pair, or base + k - POSITIONS of the second
  localparam int PADDED = (1 << BASE_WIDTH) + SHIFT_PELS;

  logic [PADDED-1:0][7:0] window_a_padded;
  logic [PADDED-1:0][7:0] window_b_padded;

  assign window_a_padded = (8 * PADDED)'(window_a);
  assign window_b_padded = (8 * PADDED)'({window_b, (8 * POSITIONS)'(0)});

  always_ff @(posedge lane_clk) begin
    shifted_a <= window_a_padded[record_base[1] +: SHIFT_PELS];
    shifted_b <= window_b_padded[record_base[1] +: SHIFT_PELS];
    for (int k = 0; k < LANES; k++) begin
      second_pair[k] <= {COPIES{{1'b0, record_base[1]} + (BASE_WIDTH + 1)'(k) >= (BASE_WIDTH + 1)'(POSITIONS)}};
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [PELS-1:0][7:0] lane_window;
    logic [PELS-1:0][7:0] lane_current;

    // one copy of the pair select per four pels keeps its fan-out at 64
    for (genvar c = 0; c < PELS; c++) begin : pel
      assign lane_window[c] = second_pair[k][c / 4] ? shifted_b[k + c] : shifted_a[k + c];
      assign lane_current[c] = second_pair[k][c / 4] ? current_b[c] : current_a[c];
    end

    sad_lane #(
      .PELS (PELS)
    ) u_lane (
      .clk     (lane_clk),
      .window  (lane_window),
      .current (lane_current),
      .sum     (lane_sum[k])
    );
  end

  // accumulation targets of each lane, decided one stage ahead of the adders
  logic [BASE_WIDTH-1:0]   next_base;
  logic                    next_row_last;
  logic                    next_row_first;
  logic                    next_bank;
  logic [BASE_WIDTH:0]     next_base_sum;
  logic [LANES-1:0]        next_second;
  logic [LANES-1:0]        next_lane_valid;
  logic [LANES-1:0]        next_replace;
  logic [LANES-1:0]        next_lane_bank;
  logic [1:0][LANES-1:0]   next_add;
  logic [1:0][LANES-1:0]   acc_add;
  logic [1:0][LANES-1:0]   acc_keep;
  logic [1:0]              bank_write;
  logic                    acc_complete;
  logic                    acc_bank;
  logic [BASE_WIDTH-1:0]   acc_label;
  logic [STEP_WIDTH-1:0]   acc_step;
  logic [TAG_WIDTH-1:0]    acc_tag;

  assign next_base = record_base[LAST_RECORD];
  assign next_row_last = record_row[LAST_RECORD] == ROW_WIDTH'(ROWS - 1);
  assign next_row_first = record_row[LAST_RECORD] == '0;
  assign next_bank = record_step[LAST_RECORD][0] ^ record_tag[LAST_RECORD][0];
  assign next_base_sum = {1'b0, next_base} + (BASE_WIDTH + 1)'(LANES);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      next_second[k] = {1'b0, next_base} + (BASE_WIDTH + 1)'(k) >= (BASE_WIDTH + 1)'(POSITIONS);
      next_lane_valid[k] = record_valid[LAST_RECORD] & ~record_first[LAST_RECORD] & (~record_last[LAST_RECORD] | (k < LAST_LANES));
      next_replace[k] = next_second[k] ? next_row_last : next_row_first;
      next_lane_bank[k] = next_bank ^ (next_second[k] & next_row_last);
      for (int b = 0; b < 2; b++) begin
        next_add[b][k] = next_lane_valid[k] & (next_lane_bank[k] == 1'(b));
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      acc_add <= '0;
      bank_write <= 2'b00;
      acc_complete <= 1'b0;
    end else begin
      acc_add <= next_add;
      bank_write <= {|next_add[1], |next_add[0]};
      acc_complete <= record_valid[LAST_RECORD] & ~record_first[LAST_RECORD] & next_row_last & (next_base_sum >= (BASE_WIDTH + 1)'(POSITIONS));
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < 2; b++) begin
      acc_keep[b] <= ~(next_add[b] & next_replace);
    end
    acc_bank <= next_bank;
    acc_label <= BASE_WIDTH'(next_base_sum - (BASE_WIDTH + 1)'(POSITIONS));
    acc_step <= record_step[LAST_RECORD];
    acc_tag <= record_tag[LAST_RECORD];
  end

  // drain of a completed bank, READS fixed positions a cycle while the ring keeps turning
  logic                     drain_active;
  logic                     drain_bank;
  logic [DRAIN_WIDTH-1:0]   drain_count;
  logic [BASE_WIDTH-1:0]    drain_label;
  logic [BASE_WIDTH:0]      drain_label_sum;

  assign drain_label_sum = {1'b0, drain_label} + (BASE_WIDTH + 1)'(LANES);

  // bank_drain repeats drain_active per bank, so that the bank clock gates see a register
  logic [1:0] bank_drain;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      bank_drain <= 2'b00;
    end else if (acc_complete) begin
      drain_active <= 1'b1;
      bank_drain <= acc_bank ? 2'b10 : 2'b01;
    end else if (drain_count == DRAIN_WIDTH'(DRAIN_STEPS - 1)) begin
      drain_active <= 1'b0;
      bank_drain <= 2'b00;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (acc_complete) begin
      drain_count <= '0;
      drain_bank <= acc_bank;
      drain_label <= acc_label;
      drain_step <= acc_step;
      drain_tag <= acc_tag;
    end else if (drain_active) begin
      drain_count <= drain_count + 1'b1;
      drain_label <= (drain_label_sum >= (BASE_WIDTH + 1)'(POSITIONS)) ? BASE_WIDTH'(drain_label_sum - (BASE_WIDTH + 1)'(POSITIONS)) : drain_label_sum[BASE_WIDTH-1:0];
    end
  end

  assign drain_valid = drain_active;
  assign drain_first = drain_count == '0;
  assign drain_last = drain_count == DRAIN_WIDTH'(DRAIN_STEPS - 1);

  // accumulator banks, each a ring that turns by LANES positions a cycle
  logic [1:0]                               bank_clk;
  logic [1:0][READS-1:0][ACC_WIDTH-1:0]     bank_read;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic                                 active;
    logic [POSITIONS-1:0][ACC_WIDTH-1:0]  ring;

    assign active = bank_write[b] | bank_drain[b];

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((active & ~stall) | reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    // the keep and add choices follow the adder, whose inputs are then registers alone
    always_ff @(posedge bank_clk[b]) begin
      for (int i = 0; i < POSITIONS; i++) begin
        int source;
        source = (i + LANES) % POSITIONS;
        if (source < LANES) begin
          if (acc_keep[b][source]) begin
            ring[i] <= acc_add[b][source] ? ring[source] + ACC_WIDTH'(lane_sum[source]) : ring[source];
          end else begin
            ring[i] <= acc_add[b][source] ? ACC_WIDTH'(lane_sum[source]) : '0;
          end
        end else begin
          ring[i] <= ring[source];
        end
      end
    end

    for (genvar e = 0; e < READS; e++) begin : read
      assign bank_read[b][e] = ring[(LANES * DRAIN_STEPS * e) % POSITIONS];
    end
  end

  for (genvar e = 0; e < READS; e++) begin : read
    localparam int SPREAD = (LANES * DRAIN_STEPS * e) % POSITIONS;
    logic [BASE_WIDTH:0] label_sum;

    assign label_sum = {1'b0, drain_label} + (BASE_WIDTH + 1)'(SPREAD);
    assign drain_value[e] = bank_read[drain_bank][e];
    assign drain_position[e] = (label_sum >= (BASE_WIDTH + 1)'(POSITIONS)) ? BASE_WIDTH'(label_sum - (BASE_WIDTH + 1)'(POSITIONS)) : label_sum[BASE_WIDTH-1:0];
    assign drain_mask[e] = (DRAIN_WIDTH + 8)'(DRAIN_STEPS * e) + (DRAIN_WIDTH + 8)'(drain_count) < (DRAIN_WIDTH + 8)'(POSITIONS);
  end

  assign busy = in_valid | (|record_valid) | (|bank_write) | acc_complete | drain_active;

endmodule
