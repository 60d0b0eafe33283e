module fine_group #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   stall,
  input  logic                   scan_en,
  input  logic                   pass_valid,
  input  logic                   pass_first,
  input  logic                   pass_last,
  input  logic [4:0]             pass_base,
  input  logic [4:0]             pass_step,
  input  logic [3:0]             pass_row,
  input  logic                   pass_advance,
  input  logic                   pass_load,
  input  logic                   pass_parity,
  input  logic [1:0]             window_offset,
  input  logic                   fine_read,
  input  logic [383:0]           fine_data,
  input  logic                   fine_valid,
  input  logic [127:0]           current_data,
  input  logic [1:0][7:0]        offset_x,
  input  logic [1:0][7:0]        offset_y,
  input  logic [1:0][12:0]       center_x,
  input  logic [1:0][12:0]       center_y,
  input  logic [1:0][15:0]       lambda,
  input  logic [1:0][15:0]       penalty,
  input  logic [1:0][3:0]        fine_range,
  output logic                   winner_valid,
  output logic                   winner_parity,
  output logic [17:0]            winner_cost,
  output logic [12:0]            winner_mv_x,
  output logic [12:0]            winner_mv_y
);

  logic         group_clk;
  logic         array_busy;
  logic         select_busy;
  logic [255:0] span;
  logic         span_due;
  logic         span_valid;
  logic [255:0] span_data;
  logic         window_load;

  // activity is registered on the free clock and lags by a cycle, which only adds one idle edge
  logic active;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= array_busy | select_busy;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (((pass_valid | active) & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // the 32 pels that the pass needs start at a multiple of four pels within the three words,
  // and each quarter of the selector has its own copy of the offset to keep the fan-out low
  logic [3:0][1:0] offset;

  always_ff @(posedge clk) begin
    offset <= {4{window_offset}};
  end

  for (genvar q = 0; q < 4; q++) begin : span_quarter
    assign span[64*q +: 64] = fine_data[32 * offset[q] + 64 * q +: 64];
  end

  read_skid #(
    .WIDTH (256)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .stall     (stall),
    .scan_en   (scan_en),
    .read      (fine_read),
    .in_valid  (fine_valid),
    .in_data   (span),
    .out_due   (span_due),
    .out_valid (span_valid),
    .out_data  (span_data)
  );

  a_window_present: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(window_load & ~stall & ~(span_due & span_valid)));

  logic        drain_valid;
  logic        drain_first;
  logic        drain_last;
  logic [4:0]  drain_step;
  logic        drain_parity;
  logic [15:0] drain_value;
  logic [4:0]  drain_position;
  logic        drain_mask;

  sad_array #(
    .POSITIONS   (17),
    .LANES       (LANES),
    .PELS        (16),
    .ROWS        (16),
    .STEPS       (17),
    .READS       (1),
    .DRAIN_STEPS (17),
    .ACC_WIDTH   (16),
    .TAG_WIDTH   (1)
  ) u_array (
    .clk            (clk),
    .lane_clk       (group_clk),
    .reset          (reset),
    .stall          (stall),
    .scan_en        (scan_en),
    .in_valid       (pass_valid),
    .in_first       (pass_first),
    .in_last        (pass_last),
    .in_base        (pass_base),
    .in_step        (pass_step),
    .in_row         (pass_row),
    .in_advance     (pass_advance),
    .in_load        (pass_load),
    .in_tag         (pass_parity),
    .window_data    (span_data),
    .window_load    (window_load),
    .current_data   (current_data),
    .busy           (array_busy),
    .drain_valid    (drain_valid),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_step     (drain_step),
    .drain_tag      (drain_parity),
    .drain_value    (drain_value),
    .drain_position (drain_position),
    .drain_mask     (drain_mask)
  );

  fine_select u_select (
    .clk            (group_clk),
    .reset          (reset),
    .drain_valid    (drain_valid & drain_mask),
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
    .fine_range     (fine_range),
    .busy           (select_busy),
    .winner_valid   (winner_valid),
    .winner_parity  (winner_parity),
    .winner_cost    (winner_cost),
    .winner_mv_x    (winner_mv_x),
    .winner_mv_y    (winner_mv_y)
  );

endmodule
