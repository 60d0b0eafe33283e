module penalty_loads #(
  parameter int MUTANT_PARITY = 0,
  parameter bit INVERT_LOAD = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic                  pass_ready,
  input  logic                  window_released,
  input  logic [2:0][3:0]       window_base,
  input  logic [2:0][4:0]       qdx,
  input  logic [2:0][3:0]       qdy,
  input  logic [2:0]            block_slot,
  input  logic [15:0]           record_penalty,
  input  logic [255:0]          window_data,
  input  logic [127:0]          current_data,
  input  logic [15:0]           drain_value,
  input  logic [1:0][7:0]       offset_x,
  input  logic [1:0][7:0]       offset_y,
  input  logic [1:0][12:0]      center_x,
  input  logic [1:0][12:0]      center_y,
  input  logic [1:0][15:0]      lambda,
  input  logic [1:0][3:0]       fine_range,
  output logic                  agree,
  output logic [15:0]           agree_stages
);

  // pass control
  logic             start_taken;
  logic             start_parity;
  logic             fine_start;
  logic             fine_end;
  logic             row_read;
  logic [2:0]       row_slot;
  logic [3:0]       row_index;
  logic             slot_release;
  logic [2:0]       slot_release_id;
  logic [2:0]       fine_read;
  logic [2:0][6:0]  fine_row;
  logic [2:0][3:0]  fine_slot;
  logic             fine_free;
  logic [2:0]       fine_next_read;
  logic [2:0][6:0]  fine_next_row;
  logic [2:0][3:0]  fine_next_slot;
  logic             pass_valid;
  logic             pass_first;
  logic             pass_last;
  logic [4:0]       pass_base;
  logic [4:0]       pass_step;
  logic [3:0]       pass_row;
  logic             pass_advance;
  logic             pass_load;
  logic             pass_parity;
  logic [2:0][1:0]  window_offset;

  // the stall unit loads the pass control's and the group's stall from one value, so one input
  // serves both
  fine_control #(
    .LANES (4)
  ) u_control (.*);

  // penalty registers of fine group 0, as in the search unit, with the mutant's copy beside
  logic [1:0][15:0] penalty;
  logic [1:0][15:0] mutant_penalty;

  for (genvar p = 0; p < 2; p++) begin : parameters
    logic parameter_clk;
    logic load;

    assign load = start_taken & (start_parity == 1'(p));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
      if (load) begin
        penalty[p] <= record_penalty;
      end
    end

    // The mutant inverts bit 12 of the hold input, so every gated edge without a load toggles
    // that bit. The survivor of the sign-off draw has it in parity 0. INVERT_LOAD moves the
    // inversion to the loaded value, a path that candidates read.
    if (p == MUTANT_PARITY) begin : mutant
      always_ff @(posedge parameter_clk) begin
        if (load) begin
          mutant_penalty[p] <= INVERT_LOAD ? (record_penalty ^ 16'h1000) : record_penalty;
        end else begin
          mutant_penalty[p] <= INVERT_LOAD ? mutant_penalty[p] : (mutant_penalty[p] ^ 16'h1000);
        end
      end
    end else begin : same
      assign mutant_penalty[p] = penalty[p];
    end
  end

  // fine group 0 without its window path
  logic group_clk;
  logic active;
  logic array_busy;
  logic window_load;
  logic drain_valid;
  logic drain_first;
  logic drain_last;
  logic [4:0] drain_step;
  logic drain_parity;
  logic [15:0] array_value;
  logic [4:0] drain_position;
  logic drain_mask;
  logic select_busy;
  logic select_valid;
  logic select_parity;
  logic [17:0] select_cost;
  logic [12:0] select_mv_x;
  logic [12:0] select_mv_y;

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

  sad_array #(
    .POSITIONS   (17),
    .LANES       (4),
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
    .window_data    (window_data),
    .window_load    (window_load),
    .current_data   (current_data),
    .busy           (array_busy),
    .drain_valid    (drain_valid),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_step     (drain_step),
    .drain_tag      (drain_parity),
    .drain_value    (array_value),
    .drain_position (drain_position),
    .drain_mask     (drain_mask)
  );

  // the design's selector, whose activity runs the group clock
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
    .winner_valid   (select_valid),
    .winner_parity  (select_parity),
    .winner_cost    (select_cost),
    .winner_mv_x    (select_mv_x),
    .winner_mv_y    (select_mv_y)
  );

  // the selector's first three valid and parity stages, built again here because the
  // penalty is read at the third
  logic [2:0] stage_valid;
  logic [2:0] stage_parity;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], drain_valid & drain_mask};
    end
    stage_parity <= {stage_parity[1:0], drain_parity};
  end

  assign agree = ~stage_valid[2] | (penalty[stage_parity[2]] == mutant_penalty[stage_parity[2]]);

  // The same holds at every stage that a candidate's parity passes on the way, from the
  // sequencer to the drain. These make the claim inductive.
  function automatic logic same(input logic parity);
    return penalty[parity] == mutant_penalty[parity];
  endfunction

  always_comb begin
    agree_stages[0] = ~u_control.sequence_valid | same(u_control.parity);
    for (int i = 0; i < 3; i++) begin
      agree_stages[1 + i] = ~u_control.record_valid[i] | same(u_control.record_parity[i]);
    end
    for (int i = 0; i < 6; i++) begin
      agree_stages[4 + i] = ~u_array.record_valid[i] | same(u_array.record_tag[i]);
    end
    agree_stages[10] = ~u_array.acc_complete | same(u_array.acc_tag);
    agree_stages[11] = ~u_array.drain_active | same(u_array.drain_tag);
    for (int i = 0; i < 3; i++) begin
      agree_stages[12 + i] = ~stage_valid[i] | same(stage_parity[i]);
    end
    agree_stages[15] = agree;
  end

endmodule
