module result_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        result_push,
  input  logic [63:0] result_data,
  output logic [2:0]  result_free,
  output logic        result_valid,
  output logic [63:0] result_head,
  input  logic        result_ready
);

  logic [63:0] entries [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  free_entries;
  logic [2:0]  free_entries_more;
  logic        pop;

  assign result_valid = free_entries != 3'd4;
  assign pop = result_valid & result_ready;
  // the count with this cycle's pop is chosen between two registers, because result_free
  // reaches the stall lookahead and the pop follows the port's ready
  assign result_free = pop ? free_entries_more : free_entries;
  assign result_head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      free_entries <= 3'd4;
      free_entries_more <= 3'd5;
    end else begin
      if (result_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      free_entries <= free_entries + {2'd0, pop} - {2'd0, result_push};
      free_entries_more <= free_entries + {2'd0, pop} - {2'd0, result_push} + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      entries[write_pointer] <= result_data;
    end
  end

endmodule
