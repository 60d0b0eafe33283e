module block_decimator (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   block_pointer,
  input  logic [3:0]   commit_pointer,
  input  logic         block_pop,
  output logic         read_request,
  output logic [6:0]   read_address,
  input  logic         read_grant,
  input  logic         read_return,
  input  logic [127:0] read_data,
  output logic         quarter_ready,
  output logic [127:0] quarter
);

  logic             started;
  logic [3:0]       issue_row;
  logic [3:0]       return_row;
  logic [3:0][9:0]  row_sum;
  logic             sum_valid;
  logic [3:0]       sum_row;
  logic [3:0][11:0] group_sum;
  logic [3:0][7:0]  mean;
  logic             group_end;
  logic             block_end;

  // the block next in line for the search is decimated once it is committed
  // and the one before it has been taken
  assign read_address = {block_pointer[2:0], issue_row};

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      read_request <= 1'b0;
      issue_row <= 4'd0;
    end else begin
      if (block_pop) begin
        started <= 1'b0;
      end else if (!started && (block_pointer != commit_pointer)) begin
        started <= 1'b1;
        read_request <= 1'b1;
      end
      if (read_grant) begin
        issue_row <= issue_row + 4'd1;
        if (issue_row == 4'd15) begin
          read_request <= 1'b0;
        end
      end
    end
  end

  // sums of four pels
  always_ff @(posedge clk) begin
    if (read_return) begin
      for (int column = 0; column < 4; column++) begin
        row_sum[column] <= 10'(read_data[32*column +: 8]) + 10'(read_data[32*column+8 +: 8]) + 10'(read_data[32*column+16 +: 8]) + 10'(read_data[32*column+24 +: 8]);
      end
      sum_row <= return_row;
    end
  end

  // sums of four rows
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int column = 0; column < 4; column++) begin
        if (sum_row[1:0] == 2'd0) begin
          group_sum[column] <= 12'(row_sum[column]);
        end else begin
          group_sum[column] <= group_sum[column] + 12'(row_sum[column]);
        end
      end
    end
  end

  // rounded means, which cannot overflow because a sum is at most 4080
  for (genvar column = 0; column < 4; column++) begin : g_mean
    assign mean[column] = 8'((group_sum[column] + 12'd8) >> 4);
  end

  // quarter rows shift in from the top, so row 0 ends in the low bytes
  always_ff @(posedge clk) begin
    if (group_end) begin
      quarter <= {mean[3], mean[2], mean[1], mean[0], quarter[127:32]};
    end
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (reset) begin
      return_row <= 4'd0;
      sum_valid <= 1'b0;
      group_end <= 1'b0;
      block_end <= 1'b0;
      quarter_ready <= 1'b0;
    end else begin
      if (read_return) begin
        return_row <= return_row + 4'd1;
      end
      sum_valid <= read_return;
      group_end <= sum_valid & (sum_row[1:0] == 2'd3);
      block_end <= sum_valid & (sum_row == 4'd15);
      if (block_pop) begin
        quarter_ready <= 1'b0;
      end else if (block_end) begin
        quarter_ready <= 1'b1;
      end
    end
  end

endmodule
