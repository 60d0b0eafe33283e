module decision (
  input  logic              clk,
  input  logic              reset,
  input  logic              stall,
  input  logic              winner_valid,
  input  logic              winner_parity,
  input  logic [2:0][17:0]  winner_cost,
  input  logic [2:0][12:0]  winner_mv_x,
  input  logic [2:0][12:0]  winner_mv_y,
  input  logic [1:0][7:0]   block_x,
  input  logic [1:0][7:0]   block_y,
  output logic              result_due,
  output logic              result_push,
  output logic [63:0]       result_data
);

  logic       pending;
  logic       take;
  logic [1:0] choice;

  // lowest cost, a tie to the lower reference
  always_comb begin
    if ((winner_cost[0] <= winner_cost[1]) & (winner_cost[0] <= winner_cost[2])) begin
      choice = 2'd0;
    end else if (winner_cost[1] <= winner_cost[2]) begin
      choice = 2'd1;
    end else begin
      choice = 2'd2;
    end
  end

  // all three references excluded
  logic excluded;

  assign excluded = (winner_cost[0] == 18'h3FFFF) & (winner_cost[1] == 18'h3FFFF) & (winner_cost[2] == 18'h3FFFF);

  assign take = winner_valid & ~stall;
  assign result_push = pending & ~stall;
  assign result_due = (pending & stall) | take;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (result_push) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (excluded) begin
        result_data <= {20'hFFFFF, 13'd0, 13'd0, 2'd3, block_y[winner_parity], block_x[winner_parity]};
      end else begin
        result_data <= {2'b00, winner_cost[choice], winner_mv_y[choice], winner_mv_x[choice], choice, block_y[winner_parity], block_x[winner_parity]};
      end
    end
  end

endmodule
