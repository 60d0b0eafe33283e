module refill_requester (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 header_valid,
  input  logic [7:0]           header_block_x,
  input  logic [7:0]           header_block_y,
  input  logic [2:0][11:0]     header_pred_x,
  input  logic [2:0][11:0]     header_pred_y,
  output logic                 header_take,

  input  logic [2:0]           coarse_done,
  input  logic [2:0][4:0]      coarse_qdx,
  input  logic [2:0][3:0]      coarse_qdy,

  output logic                 request_valid,
  output logic [47:0]          request_data,
  input  logic                 request_ready,

  input  logic                 record_space,
  output logic                 record_push,
  output logic [2:0]           record_slide,
  output logic [2:0]           record_second,
  output logic [2:0][3:0]      record_base,
  output logic [2:0][5:0]      record_first,
  output logic                 record_parity,
  output logic                 issue_done
);

  typedef enum logic [1:0] {
    IDLE,
    TAKEN,
    ISSUE
  } state_t;

  state_t state;

  // coarse search of the last block, per reference
  logic [2:0]      coarse_pending;
  logic [2:0]      left_winner;
  logic [2:0][5:0] winner_row;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (reset) begin
        coarse_pending[r] <= 1'b0;
        left_winner[r] <= 1'b0;
        winner_row[r] <= '0;
      end else begin
        if (header_take) begin
          coarse_pending[r] <= 1'b1;
        end else if (coarse_done[r]) begin
          coarse_pending[r] <= 1'b0;
        end
        if (coarse_done[r]) begin
          left_winner[r] <= ($signed(coarse_qdx[r]) <= -5'sd11);
          winner_row[r] <= 6'd24 + 6'(signed'(coarse_qdy[r])) * 6'd4;
        end
      end
    end
  end

  assign header_take = !reset && state == IDLE && header_valid && coarse_pending == 3'b000 && record_space;

  // window origins
  logic [2:0][15:0] origin_x;
  logic [2:0][15:0] origin_y;
  logic [2:0]       origin_valid;
  logic [2:0][15:0] new_x;
  logic [2:0][15:0] new_y;
  logic [2:0]       slide;
  logic [2:0]       second;
  logic [2:0][15:0] second_y;
  logic [2:0][3:0]  base;
  logic             parity;

  always_ff @(posedge clk) begin
    if (header_take) begin
      for (int r = 0; r < 3; r++) begin
        new_x[r] <= {4'd0, header_block_x, 4'd0} + 16'($signed(header_pred_x[r])) - 16'd64;
        new_y[r] <= {4'd0, header_block_y, 4'd0} + 16'($signed(header_pred_y[r])) - 16'd32;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      record_slide[r] = origin_valid[r] && new_x[r] == origin_x[r] + 16'd16 && new_y[r] == origin_y[r];
      record_second[r] = record_slide[r] & left_winner[r];
      if (!record_slide[r]) begin
        record_base[r] = 4'd0;
      end else if (base[r] == 4'd8) begin
        record_base[r] = 4'd0;
      end else begin
        record_base[r] = base[r] + 4'd1;
      end
    end
  end

  // the first window row of the previous block's fine region, which the second fetch covers
  assign record_first = winner_row;
  assign record_push = state == TAKEN;
  assign record_parity = parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      origin_valid <= '0;
      parity <= 1'b0;
    end else if (record_push) begin
      origin_valid <= 3'b111;
      parity <= ~parity;
    end
    if (record_push) begin
      origin_x <= new_x;
      origin_y <= new_y;
      slide <= record_slide;
      second <= record_second;
      base <= record_base;
      for (int r = 0; r < 3; r++) begin
        second_y[r] <= new_y[r] + 16'(winner_row[r]);
      end
    end
  end

  // five strips of the first fetch, then two of the second, which cover the 32 rows of the
  // previous block's fine region
  logic       second_phase;
  logic [2:0] strip;
  logic [1:0] request_ref;
  logic [1:0] first_second;
  logic [1:0] next_second;
  logic       more_second;
  logic       last_request;
  logic       narrow;
  logic [15:0] request_x;
  logic [15:0] request_y;

  always_comb begin
    first_second = second[0] ? 2'd0 : (second[1] ? 2'd1 : 2'd2);
    more_second = 1'b0;
    next_second = 2'd0;
    if (request_ref == 2'd0 && second[1]) begin
      more_second = 1'b1;
      next_second = 2'd1;
    end else if (request_ref != 2'd2 && second[2]) begin
      more_second = 1'b1;
      next_second = 2'd2;
    end
  end

  always_comb begin
    if (second_phase) begin
      last_request = strip == 3'd1 && !more_second;
    end else begin
      last_request = strip == 3'd4 && request_ref == 2'd2 && second == 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      second_phase <= 1'b0;
      strip <= '0;
      request_ref <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (header_take) begin
            state <= TAKEN;
          end
        end
        TAKEN: begin
          state <= ISSUE;
          second_phase <= 1'b0;
          strip <= '0;
          request_ref <= '0;
        end
        default: begin
          if (request_ready) begin
            if (last_request) begin
              state <= IDLE;
            end else if (second_phase) begin
              if (more_second) begin
                request_ref <= next_second;
              end else begin
                strip <= strip + 3'd1;
                request_ref <= first_second;
              end
            end else if (request_ref != 2'd2) begin
              request_ref <= request_ref + 2'd1;
            end else if (strip != 3'd4) begin
              strip <= strip + 3'd1;
              request_ref <= 2'd0;
            end else begin
              second_phase <= 1'b1;
              strip <= '0;
              request_ref <= first_second;
            end
          end
        end
      endcase
    end
  end

  logic        ref_slide;
  logic [15:0] ref_x;
  logic [15:0] ref_y;
  logic [15:0] ref_second_y;

  always_comb begin
    case (request_ref)
      2'd0: begin
        ref_slide = slide[0];
        ref_x = origin_x[0];
        ref_y = origin_y[0];
        ref_second_y = second_y[0];
      end
      2'd1: begin
        ref_slide = slide[1];
        ref_x = origin_x[1];
        ref_y = origin_y[1];
        ref_second_y = second_y[1];
      end
      default: begin
        ref_slide = slide[2];
        ref_x = origin_x[2];
        ref_y = origin_y[2];
        ref_second_y = second_y[2];
      end
    endcase
  end

  assign narrow = second_phase | ref_slide;
  assign request_x = ref_x + (narrow ? 16'd128 : 16'd0);
  assign request_y = (second_phase ? ref_second_y : ref_y) + {9'd0, strip, 4'd0};

  assign request_valid = !reset && state == ISSUE;
  assign request_data = {3'd0, 7'd16, narrow ? 4'd1 : 4'd9, request_y, request_x, request_ref};
  assign issue_done = request_valid & request_ready & last_request;

endmodule
