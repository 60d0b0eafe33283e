module fine_select (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   drain_valid,
  input  logic                   drain_first,
  input  logic                   drain_last,
  input  logic [4:0]             drain_step,
  input  logic                   drain_parity,
  input  logic [15:0]            drain_value,
  input  logic [4:0]             drain_position,
  input  logic [1:0][7:0]        offset_x,
  input  logic [1:0][7:0]        offset_y,
  input  logic [1:0][12:0]       center_x,
  input  logic [1:0][12:0]       center_y,
  input  logic [1:0][15:0]       lambda,
  input  logic [1:0][15:0]       penalty,
  input  logic [1:0][3:0]        fine_range,
  output logic                   busy,
  output logic                   winner_valid,
  output logic                   winner_parity,
  output logic [17:0]            winner_cost,
  output logic [12:0]            winner_mv_x,
  output logic [12:0]            winner_mv_y
);

  // candidate from the drain, with the parameters of its pass
  logic        valid1;
  logic        first1;
  logic        last1;
  logic        parity1;
  logic [15:0] sad1;
  logic [4:0]  dx1;
  logic [4:0]  dy1;
  logic [7:0]  offset_x1;
  logic [7:0]  offset_y1;
  logic [12:0] center_x1;
  logic [12:0] center_y1;
  logic [7:0]  center_x_high1;
  logic [7:0]  center_y_high1;
  logic [4:0]  range_low1;
  logic [4:0]  range_high1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= drain_valid;
    end
    first1 <= drain_first & (drain_step == 5'd0);
    last1 <= drain_last & (drain_step == 5'd16);
    parity1 <= drain_parity;
    sad1 <= drain_value;
    dx1 <= drain_position;
    dy1 <= drain_step;
    offset_x1 <= offset_x[drain_parity];
    offset_y1 <= offset_y[drain_parity];
    center_x1 <= center_x[drain_parity];
    center_y1 <= center_y[drain_parity];
    center_x_high1 <= center_x[drain_parity][12:5] + 8'd1;
    center_y_high1 <= center_y[drain_parity][12:5] + 8'd1;
    range_low1 <= 5'd8 - {1'b0, fine_range[drain_parity]};
    range_high1 <= 5'd8 + {1'b0, fine_range[drain_parity]};
  end

  // offsets from the predictor and the vector
  logic               valid2;
  logic               first2;
  logic               last2;
  logic               parity2;
  logic [15:0]        sad2;
  logic signed [7:0]  offset_x2;
  logic signed [7:0]  offset_y2;
  logic signed [12:0] vector_x2;
  logic signed [12:0] vector_y2;
  logic               in_range2;
  logic [9:0]         raster2;
  logic [5:0]         vector_x_low;
  logic [5:0]         vector_y_low;

  // the vector is built as a carry select, with the upper part plus one taken a stage early
  assign vector_x_low = {1'b0, center_x1[4:0]} + {1'b0, dx1};
  assign vector_y_low = {1'b0, center_y1[4:0]} + {1'b0, dy1};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
    first2 <= first1;
    last2 <= last1;
    parity2 <= parity1;
    sad2 <= sad1;
    offset_x2 <= offset_x1 + 8'(dx1);
    offset_y2 <= offset_y1 + 8'(dy1);
    vector_x2 <= {vector_x_low[5] ? center_x_high1 : center_x1[12:5], vector_x_low[4:0]};
    vector_y2 <= {vector_y_low[5] ? center_y_high1 : center_y1[12:5], vector_y_low[4:0]};
    in_range2 <= (dx1 >= range_low1) & (dx1 <= range_high1) & (dy1 >= range_low1) & (dy1 <= range_high1);
    raster2 <= {dy1, dx1};
  end

  // rate bits and vector magnitude
  logic        valid3;
  logic [15:0] lambda3;
  logic        first3;
  logic        last3;
  logic        parity3;
  logic [15:0] sad3;
  logic [4:0]  bits3;
  logic        in_range3;
  logic [9:0]  raster3;
  logic [4:0]  length_x2;
  logic [4:0]  length_y2;

  rate_bits #(.WIDTH(8), .LENGTH_WIDTH(5)) u_rate_x (.value(offset_x2), .length(length_x2));
  rate_bits #(.WIDTH(8), .LENGTH_WIDTH(5)) u_rate_y (.value(offset_y2), .length(length_y2));

  always_ff @(posedge clk) begin
    if (reset) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
    first3 <= first2;
    last3 <= last2;
    parity3 <= parity2;
    sad3 <= sad2;
    bits3 <= length_x2 + length_y2;
    lambda3 <= lambda[parity2];
    in_range3 <= in_range2;
    raster3 <= raster2;
  end

  logic [23:0] magnitude4;

  vector_magnitude u_magnitude (
    .clk       (clk),
    .x         (vector_x2),
    .y         (vector_y2),
    .magnitude (magnitude4)
  );

  logic        valid4;
  logic        first4;
  logic        last4;
  logic        parity4;
  logic [15:0] sad4;
  logic [16:0] rate4;
  logic [15:0] penalty4;
  logic        in_range4;
  logic [9:0]  raster4;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
    first4 <= first3;
    last4 <= last3;
    parity4 <= parity3;
    sad4 <= sad3;
    rate4 <= 17'((21'(lambda3) * 21'(bits3)) >> 4);
    penalty4 <= penalty[parity3];
    in_range4 <= in_range3;
    raster4 <= raster3;
  end

  // cost
  logic        valid5;
  logic        first5;
  logic        last5;
  logic        parity5;
  logic [17:0] cost5;
  logic [23:0] magnitude5;
  logic        in_range5;
  logic [9:0]  raster5;
  logic        excluded4;

  // A penalty of 0xFFFF excludes the reference. Its candidates then cost 0x3FFFF, which no real
  // cost reaches (at most 245,500), so the decision can tell an excluded winner by its cost.
  assign excluded4 = &penalty4;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
    first5 <= first4;
    last5 <= last4;
    parity5 <= parity4;
    cost5 <= (18'(sad4) + 18'(rate4) + 18'(penalty4)) | {18{excluded4}};
    magnitude5 <= magnitude4;
    in_range5 <= in_range4;
    raster5 <= raster4;
  end

  // running winner: cost, then magnitude, then raster position
  logic        best_valid;
  logic [17:0] best_cost;
  logic [23:0] best_magnitude;
  logic [9:0]  best_raster;
  logic        better;
  logic        take;

  // the magnitude and raster orders of a candidate are found a stage early, against the best as it
  // will be when the candidate arrives, so that only the cost compare stays in the loop
  logic magnitude_below5;
  logic magnitude_equal5;
  logic raster_below5;

  always_ff @(posedge clk) begin
    if (take) begin
      magnitude_below5 <= magnitude4 < magnitude5;
      magnitude_equal5 <= magnitude4 == magnitude5;
      raster_below5 <= raster4 < raster5;
    end else begin
      magnitude_below5 <= magnitude4 < best_magnitude;
      magnitude_equal5 <= magnitude4 == best_magnitude;
      raster_below5 <= raster4 < best_raster;
    end
  end

  assign better = (cost5 < best_cost) | ((cost5 == best_cost) & (magnitude_below5 | (magnitude_equal5 & raster_below5)));
  assign take = valid5 & in_range5 & (first5 | ~best_valid | better);

  logic finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      best_valid <= 1'b0;
      finish <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      if (take) begin
        best_valid <= 1'b1;
      end else if (valid5 & first5) begin
        best_valid <= 1'b0;
      end
      finish <= valid5 & last5;
      winner_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_cost <= cost5;
      best_magnitude <= magnitude5;
      best_raster <= raster5;
    end
    if (valid5 & last5) begin
      winner_parity <= parity5;
    end
    if (finish) begin
      winner_mv_x <= center_x[winner_parity] + 13'(best_raster[4:0]);
      winner_mv_y <= center_y[winner_parity] + 13'(best_raster[9:5]);
    end
  end

  assign winner_cost = best_cost;

  assign busy = valid1 | valid2 | valid3 | valid4 | valid5 | finish | winner_valid;

endmodule
