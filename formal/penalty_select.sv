module penalty_select #(
  parameter bit UNRELATED = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  drain_valid,
  input  logic                  drain_first,
  input  logic                  drain_last,
  input  logic [4:0]            drain_step,
  input  logic                  drain_parity,
  input  logic [15:0]           drain_value,
  input  logic [4:0]            drain_position,
  input  logic [1:0][7:0]       offset_x,
  input  logic [1:0][7:0]       offset_y,
  input  logic [1:0][12:0]      center_x,
  input  logic [1:0][12:0]      center_y,
  input  logic [1:0][15:0]      lambda,
  input  logic [1:0][15:0]      penalty,
  input  logic [1:0][15:0]      other_penalty,
  input  logic [1:0][3:0]       fine_range,
  output logic [1:0]            busy,
  output logic [1:0]            winner_valid,
  output logic [1:0]            winner_parity,
  output logic [1:0][17:0]      winner_cost,
  output logic [1:0][12:0]      winner_mv_x,
  output logic [1:0][12:0]      winner_mv_y
);

  // the selector's first three valid and parity stages, as in fine_select
  logic [2:0] stage_valid;
  logic [2:0] stage_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], drain_valid};
    end
    stage_parity <= {stage_parity[1:0], drain_parity};
  end

  // The second copy sees any penalty, except that the parity read for a valid candidate at the
  // third stage carries the first copy's value. UNRELATED drops that rule.
  logic [1:0][15:0] second_penalty;

  always_comb begin
    second_penalty = other_penalty;
    if (stage_valid[2] & ~UNRELATED) begin
      second_penalty[stage_parity[2]] = penalty[stage_parity[2]];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : selector
    fine_select u_select (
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
      .penalty        (copy == 0 ? penalty : second_penalty),
      .fine_range     (fine_range),
      .busy           (busy[copy]),
      .winner_valid   (winner_valid[copy]),
      .winner_parity  (winner_parity[copy]),
      .winner_cost    (winner_cost[copy]),
      .winner_mv_x    (winner_mv_x[copy]),
      .winner_mv_y    (winner_mv_y[copy])
    );
  end

endmodule
