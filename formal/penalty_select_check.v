module penalty_select_check (
  input         clk,
  input         reset,
  input         drain_valid,
  input         drain_first,
  input         drain_last,
  input  [4:0]  drain_step,
  input         drain_parity,
  input  [15:0] drain_value,
  input  [4:0]  drain_position,
  input  [15:0] offset_x,
  input  [15:0] offset_y,
  input  [25:0] center_x,
  input  [25:0] center_y,
  input  [31:0] lambda,
  input  [31:0] penalty,
  input  [31:0] other_penalty,
  input  [7:0]  fine_range
);

  wire [1:0]  busy;
  wire [1:0]  winner_valid;
  wire [1:0]  winner_parity;
  wire [35:0] winner_cost;
  wire [25:0] winner_mv_x;
  wire [25:0] winner_mv_y;

  penalty_select u_unit (
    .clk            (clk),
    .reset          (reset),
    .drain_valid    (drain_valid),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_step     (drain_step),
    .drain_parity   (drain_parity),
    .drain_value    (drain_value),
    .drain_position (drain_position),
    .offset_x       (offset_x),
    .offset_y       (offset_y),
    .center_x       (center_x),
    .center_y       (center_y),
    .lambda         (lambda),
    .penalty        (penalty),
    .other_penalty  (other_penalty),
    .fine_range     (fine_range),
    .busy           (busy),
    .winner_valid   (winner_valid),
    .winner_parity  (winner_parity),
    .winner_cost    (winner_cost),
    .winner_mv_x    (winner_mv_x),
    .winner_mv_y    (winner_mv_y)
  );

  // both copies start from zeros in reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (reset);
    end
    assert (busy[0] == busy[1]);
    assert (winner_valid[0] == winner_valid[1]);
    assert (winner_parity[0] == winner_parity[1]);
    assert (winner_cost[17:0] == winner_cost[35:18]);
    assert (winner_mv_x[12:0] == winner_mv_x[25:13]);
    assert (winner_mv_y[12:0] == winner_mv_y[25:13]);
  end

endmodule
