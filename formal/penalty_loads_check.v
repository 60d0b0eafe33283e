module penalty_loads_check #(
  parameter SCAN_FREE = 0,
  parameter STEADY = 0,
  parameter LEMMAS = 0
) (
  input          clk,
  input          reset,
  input          stall,
  input          scan_input,
  input          pass_ready,
  input          window_released,
  input  [11:0]  window_base,
  input  [14:0]  qdx,
  input  [11:0]  qdy,
  input  [2:0]   block_slot,
  input  [15:0]  record_penalty,
  input  [255:0] window_data,
  input  [127:0] current_data,
  input  [15:0]  drain_value,
  input  [15:0]  offset_x,
  input  [15:0]  offset_y,
  input  [25:0]  center_x,
  input  [25:0]  center_y,
  input  [31:0]  lambda,
  input  [7:0]   fine_range
);

  wire agree;
  wire [15:0] agree_stages;

  penalty_loads u_unit (
    .clk             (clk),
    .reset           (reset),
    .stall           (stall),
    .scan_en         (SCAN_FREE ? scan_input : 1'b0),
    .pass_ready      (pass_ready),
    .window_released (window_released),
    .window_base     (window_base),
    .qdx             (qdx),
    .qdy             (qdy),
    .block_slot      (block_slot),
    .record_penalty  (record_penalty),
    .window_data     (window_data),
    .current_data    (current_data),
    .drain_value     (drain_value),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .center_x        (center_x),
    .center_y        (center_y),
    .lambda          (lambda),
    .fine_range      (fine_range),
    .agree           (agree),
    .agree_stages    (agree_stages)
  );

  // the clock turns in every step, and its first rising edge falls in reset
  reg clock_before = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    clock_before <= clk;
  end

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    assume (clk != clock_before);
    if (!started) begin
      assume (reset);
    end

    // A failing variant needs the first pass to drain a candidate, some 80 cycles on. Holding
    // the inputs steady lets the bounded check reach it in seconds.
    if (STEADY && started) begin
      assume (!reset && !stall && pass_ready && window_released);
    end
    assert (agree);
    if (LEMMAS) begin
      assert (&agree_stages);
    end
  end

endmodule
