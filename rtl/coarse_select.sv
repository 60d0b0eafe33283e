module coarse_select #(
  parameter int READS = 5
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   drain_valid,
  input  logic                   drain_first,
  input  logic                   drain_last,
  input  logic [3:0]             drain_step,
  input  logic [1:0]             drain_ref,
  input  logic [READS-1:0][11:0] drain_value,
  input  logic [READS-1:0][4:0]  drain_position,
  input  logic [READS-1:0]       drain_mask,
  input  logic [2:0][11:0]       pred_x,
  input  logic [2:0][11:0]       pred_y,
  input  logic [15:0]            lambda,
  input  logic [3:0]             range_x,
  input  logic [2:0]             range_y,
  output logic                   busy,
  output logic                   done,
  output logic [1:0]             done_ref,
  output logic [4:0]             done_qdx,
  output logic [3:0]             done_qdy
);

  localparam int LEVELS = $clog2(READS);

  function automatic int level_count(input int level);
    return (READS + (1 << level) - 1) >> level;
  endfunction

  function automatic int level_offset(input int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset += level_count(l);
    end
    return offset;
  endfunction

  localparam int NODES = level_offset(LEVELS + 1);

  // row flags travel beside the candidates
  localparam int FLAG_STAGES = 4 + LEVELS;

  logic [FLAG_STAGES-1:0]       row_valid;
  logic [FLAG_STAGES-1:0]       row_first;
  logic [FLAG_STAGES-1:0]       row_last;
  logic [FLAG_STAGES-1:0]       reference_first;
  logic [FLAG_STAGES-1:0]       reference_last;
  logic [FLAG_STAGES-1:0][3:0]  row_step;
  logic [FLAG_STAGES-1:0][1:0]  row_ref;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= '0;
    end else begin
      row_valid <= {row_valid[FLAG_STAGES-2:0], drain_valid};
    end
    row_first <= {row_first[FLAG_STAGES-2:0], drain_first};
    row_last <= {row_last[FLAG_STAGES-2:0], drain_last};
    reference_first <= {reference_first[FLAG_STAGES-2:0], drain_step == 4'd0};
    reference_last <= {reference_last[FLAG_STAGES-2:0], drain_last & (drain_step == 4'd12)};
    row_step <= {row_step[FLAG_STAGES-2:0], drain_step};
    row_ref <= {row_ref[FLAG_STAGES-2:0], drain_ref};
  end

  // candidates from the drain
  logic [READS-1:0][11:0] sad1;
  logic [READS-1:0][4:0]  position1;
  logic [READS-1:0]       mask1;

  always_ff @(posedge clk) begin
    sad1 <= drain_value;
    position1 <= drain_position;
    mask1 <= drain_mask;
  end

  // lambda times each length that a multiple of four can take, so that no evaluator needs a multiplier
  logic [19:0] weight7;
  logic [19:0] weight9;
  logic [19:0] weight11;
  logic [19:0] weight13;

  logic [15:0] lambda_copy;
  logic [17:0] lambda_three;
  logic [18:0] lambda_five;

  // lambda is fixed for the block, so the weights settle two cycles after it and long before a drain
  always_ff @(posedge clk) begin
    lambda_copy <= lambda;
    lambda_three <= (18'(lambda) << 1) + 18'(lambda);
    lambda_five <= (19'(lambda) << 2) + 19'(lambda);
    weight7 <= (20'(lambda_copy) << 3) - 20'(lambda_copy);
    weight9 <= (20'(lambda_copy) << 3) + 20'(lambda_copy);
    weight11 <= (20'(lambda_copy) << 3) + 20'(lambda_three);
    weight13 <= (20'(lambda_copy) << 3) + 20'(lambda_five);
  end

  function automatic logic [19:0] weight(input logic [4:0] length);
    case (length)
      5'd7: return weight7;
      5'd9: return weight9;
      5'd11: return weight11;
      5'd13: return weight13;
      default: return 20'(lambda_copy);
    endcase
  endfunction

  // rate weights, range and horizontal distance
  logic [READS-1:0][19:0]         weight_x2;
  logic [19:0]                    weight_y2;
  logic [READS-1:0]               in_range2;
  logic [READS-1:0][11:0]         sad2;
  logic [READS-1:0][4:0]          position2;
  logic [READS-1:0][12:0]         vector_x2;
  logic signed [7:0]              offset_y1;
  logic [4:0]                     length_y1;
  logic                           row_in_range1;

  logic [11:0] row_pred_x1;

  assign row_pred_x1 = row_ref[0][1] ? pred_x[2] : (row_ref[0][0] ? pred_x[1] : pred_x[0]);
  assign offset_y1 = 8'(row_step[0]) * 8'd4 - 8'd24;
  assign row_in_range1 = (row_step[0] >= 4'd6 - {1'b0, range_y}) & (row_step[0] <= 4'd6 + {1'b0, range_y});

  rate_bits #(.WIDTH(8), .LENGTH_WIDTH(5)) u_rate_y (.value(offset_y1), .length(length_y1));

  always_ff @(posedge clk) begin
    weight_y2 <= weight(length_y1);
  end

  for (genvar e = 0; e < READS; e++) begin : candidate
    logic signed [7:0] offset_x1;
    logic [4:0]        length_x1;

    assign offset_x1 = 8'(position1[e]) * 8'd4 - 8'd56;

    rate_bits #(.WIDTH(8), .LENGTH_WIDTH(5)) u_rate_x (.value(offset_x1), .length(length_x1));

    always_ff @(posedge clk) begin
      weight_x2[e] <= weight(length_x1);
      in_range2[e] <= mask1[e] & row_in_range1 & (position1[e] >= 5'd14 - {1'b0, range_x}) & (position1[e] <= 5'd14 + {1'b0, range_x});
      sad2[e] <= sad1[e];
      position2[e] <= position1[e];
      vector_x2[e] <= 13'(signed'(row_pred_x1)) + 13'(offset_x1);
    end
  end

  // tree inputs: cost and |x|, which orders vectors of one row as x^2 + y^2 does
  logic [NODES-1:0]        node_valid;
  logic [NODES-1:0][17:0]  node_cost;
  logic [NODES-1:0][11:0]  node_distance;
  logic [NODES-1:0][4:0]   node_position;
  logic [READS-1:0][16:0]  rate3;
  logic [READS-1:0][11:0]  sad3;
  logic [READS-1:0][4:0]   position3;
  logic [READS-1:0]        in_range3;
  logic [READS-1:0][11:0]  distance3;

  always_ff @(posedge clk) begin
    for (int e = 0; e < READS; e++) begin
      rate3[e] <= 17'((21'(weight_x2[e]) + 21'(weight_y2)) >> 4);
      sad3[e] <= sad2[e];
      position3[e] <= position2[e];
      in_range3[e] <= in_range2[e];
      distance3[e] <= 12'(vector_x2[e][12] ? 13'(-vector_x2[e]) : vector_x2[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < READS; e++) begin
      node_valid[e] <= in_range3[e];
      node_cost[e] <= {2'b00, sad3[e], 4'b0000} + 18'(rate3[e]);
      node_distance[e] <= distance3[e];
      node_position[e] <= position3[e];
    end
  end

  function automatic logic row_better(input logic [17:0] cost_a, input logic [11:0] distance_a, input logic [4:0] position_a, input logic [17:0] cost_b, input logic [11:0] distance_b, input logic [4:0] position_b);
    return (cost_a < cost_b) | ((cost_a == cost_b) & ((distance_a < distance_b) | ((distance_a == distance_b) & (position_a < position_b))));
  endfunction

  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int COUNT = level_count(level);
    localparam int BELOW = level_count(level - 1);
    localparam int FROM = level_offset(level - 1);
    localparam int TO = level_offset(level);

    for (genvar n = 0; n < COUNT; n++) begin : node
      if (2 * n + 1 < BELOW) begin : pair
        logic pick_right;

        assign pick_right = node_valid[FROM + 2*n + 1] & (~node_valid[FROM + 2*n] | row_better(node_cost[FROM + 2*n + 1], node_distance[FROM + 2*n + 1], node_position[FROM + 2*n + 1], node_cost[FROM + 2*n], node_distance[FROM + 2*n], node_position[FROM + 2*n]));

        always_ff @(posedge clk) begin
          node_valid[TO + n] <= node_valid[FROM + 2*n] | node_valid[FROM + 2*n + 1];
          node_cost[TO + n] <= pick_right ? node_cost[FROM + 2*n + 1] : node_cost[FROM + 2*n];
          node_distance[TO + n] <= pick_right ? node_distance[FROM + 2*n + 1] : node_distance[FROM + 2*n];
          node_position[TO + n] <= pick_right ? node_position[FROM + 2*n + 1] : node_position[FROM + 2*n];
        end
      end else begin : single
        always_ff @(posedge clk) begin
          node_valid[TO + n] <= node_valid[FROM + 2*n];
          node_cost[TO + n] <= node_cost[FROM + 2*n];
          node_distance[TO + n] <= node_distance[FROM + 2*n];
          node_position[TO + n] <= node_position[FROM + 2*n];
        end
      end
    end
  end

  // best of the row over its drain steps
  localparam int ROOT = NODES - 1;
  localparam int AT_ROOT = FLAG_STAGES - 1;

  logic        row_best_valid;
  logic [17:0] row_best_cost;
  logic [11:0] row_best_distance;
  logic [4:0]  row_best_position;
  logic        root_take;
  logic        row_take;

  assign root_take = node_valid[ROOT] & (row_first[AT_ROOT] | ~row_best_valid | row_better(node_cost[ROOT], node_distance[ROOT], node_position[ROOT], row_best_cost, row_best_distance, row_best_position));
  assign row_take = row_valid[AT_ROOT] & root_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_best_valid <= 1'b0;
    end else if (row_valid[AT_ROOT]) begin
      row_best_valid <= root_take | (~row_first[AT_ROOT] & row_best_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      row_best_cost <= node_cost[ROOT];
      row_best_distance <= node_distance[ROOT];
      row_best_position <= node_position[ROOT];
    end
  end

  // row winners, compared across rows with the full x^2 + y^2
  logic        winner_valid1;
  logic        winner_in1;
  logic        winner_first1;
  logic        winner_last1;
  logic [1:0]  winner_ref1;
  logic [3:0]  winner_step1;
  logic [17:0] winner_cost1;
  logic [4:0]  winner_position1;

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid1 <= 1'b0;
    end else begin
      winner_valid1 <= row_valid[AT_ROOT] & row_last[AT_ROOT];
    end
    winner_in1 <= root_take | (~row_first[AT_ROOT] & row_best_valid);
    winner_first1 <= reference_first[AT_ROOT];
    winner_last1 <= reference_last[AT_ROOT];
    winner_ref1 <= row_ref[AT_ROOT];
    winner_step1 <= row_step[AT_ROOT];
    winner_cost1 <= root_take ? node_cost[ROOT] : row_best_cost;
    winner_position1 <= root_take ? node_position[ROOT] : row_best_position;
  end

  logic signed [12:0] vector_x1;
  logic signed [12:0] vector_y1;

  logic [11:0] winner_pred_x1;
  logic [11:0] winner_pred_y1;

  assign winner_pred_x1 = winner_ref1[1] ? pred_x[2] : (winner_ref1[0] ? pred_x[1] : pred_x[0]);
  assign winner_pred_y1 = winner_ref1[1] ? pred_y[2] : (winner_ref1[0] ? pred_y[1] : pred_y[0]);
  assign vector_x1 = 13'(signed'(winner_pred_x1)) + 13'(winner_position1) * 13'd4 - 13'd56;
  assign vector_y1 = 13'(signed'(winner_pred_y1)) + 13'(winner_step1) * 13'd4 - 13'd24;

  logic signed [12:0] vector_x2r;
  logic signed [12:0] vector_y2r;
  logic [2:0]         winner_valid2;
  logic [2:0]         winner_in2;
  logic [2:0]         winner_first2;
  logic [2:0]         winner_last2;
  logic [2:0][1:0]    winner_ref2;
  logic [2:0][17:0]   winner_cost2;
  logic [2:0][8:0]    winner_raster2;
  logic [23:0]        magnitude4;

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid2 <= '0;
    end else begin
      winner_valid2 <= {winner_valid2[1:0], winner_valid1};
    end
    vector_x2r <= vector_x1;
    vector_y2r <= vector_y1;
    winner_in2 <= {winner_in2[1:0], winner_in1};
    winner_first2 <= {winner_first2[1:0], winner_first1};
    winner_last2 <= {winner_last2[1:0], winner_last1};
    winner_ref2 <= {winner_ref2[1:0], winner_ref1};
    winner_cost2 <= {winner_cost2[1:0], winner_cost1};
    winner_raster2 <= {winner_raster2[1:0], {winner_step1, winner_position1}};
  end

  vector_magnitude u_magnitude (
    .clk       (clk),
    .x         (vector_x2r),
    .y         (vector_y2r),
    .magnitude (magnitude4)
  );

  // best of the reference
  logic        best_valid;
  logic [17:0] best_cost;
  logic [23:0] best_magnitude;
  logic [8:0]  best_raster;
  logic        better;
  logic        take;

  assign better = (winner_cost2[2] < best_cost) | ((winner_cost2[2] == best_cost) & ((magnitude4 < best_magnitude) | ((magnitude4 == best_magnitude) & (winner_raster2[2] < best_raster))));
  assign take = winner_valid2[2] & winner_in2[2] & (winner_first2[2] | ~best_valid | better);

  always_ff @(posedge clk) begin
    if (reset) begin
      best_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (take) begin
        best_valid <= 1'b1;
      end else if (winner_valid2[2] & winner_first2[2]) begin
        best_valid <= 1'b0;
      end
      done <= winner_valid2[2] & winner_last2[2];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_cost <= winner_cost2[2];
      best_magnitude <= magnitude4;
      best_raster <= winner_raster2[2];
    end
    if (winner_valid2[2] & winner_last2[2]) begin
      done_ref <= winner_ref2[2];
    end
  end

  assign done_qdx = best_raster[4:0] - 5'd14;
  assign done_qdy = best_raster[8:5] - 4'd6;

  assign busy = (|row_valid) | winner_valid1 | (|winner_valid2) | done;

endmodule
