module pass_sequencer #(
  parameter int POSITIONS = 17,
  parameter int LANES = 8,
  parameter int ROWS = 16,
  parameter int STEPS = 17,
  localparam int BASE_WIDTH = $clog2(POSITIONS),
  localparam int STEP_WIDTH = $clog2(STEPS),
  localparam int ROW_WIDTH = $clog2(ROWS),
  localparam int OFFSET_WIDTH = $clog2(STEPS + ROWS - 1)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    enable,
  input  logic                    start,
  output logic                    valid,
  output logic                    first,
  output logic                    last,
  output logic [BASE_WIDTH-1:0]   base,
  output logic [STEP_WIDTH-1:0]   step,
  output logic [ROW_WIDTH-1:0]    row,
  output logic                    advance,
  output logic                    load,
  output logic [ROW_WIDTH-1:0]    load_row,
  output logic [OFFSET_WIDTH-1:0] load_offset,
  output logic                    finishing
);

  logic                  wrap;
  logic [BASE_WIDTH:0]   base_sum;
  logic [BASE_WIDTH-1:0] base_next;
  logic [STEP_WIDTH-1:0] step_next;
  logic [ROW_WIDTH-1:0]  row_next;
  logic                  pair_last_next;
  logic [ROW_WIDTH-1:0]  load_row_next;

  // a record covers lanes j = base + 17 x pair .. + LANES - 1, the first record loads pair 0 only
  // and the last advance of a pass moves the final pair to the first slot without a read
  assign finishing = valid & last;
  assign base_sum = {1'b0, base} + (BASE_WIDTH + 1)'(LANES);
  assign wrap = first | (base_sum >= (BASE_WIDTH + 1)'(POSITIONS));

  always_comb begin
    base_next = first ? '0 : (wrap ? BASE_WIDTH'(base_sum - (BASE_WIDTH + 1)'(POSITIONS)) : base_sum[BASE_WIDTH-1:0]);
    step_next = step;
    row_next = row;
    if (wrap & ~first) begin
      if (row == ROW_WIDTH'(ROWS - 1)) begin
        row_next = '0;
        step_next = step + 1'b1;
      end else begin
        row_next = row + 1'b1;
      end
    end
    pair_last_next = (step_next == STEP_WIDTH'(STEPS - 1)) & (row_next == ROW_WIDTH'(ROWS - 1));
    load_row_next = (row_next == ROW_WIDTH'(ROWS - 1)) ? '0 : row_next + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      advance <= 1'b0;
      load <= 1'b0;
    end else if (enable) begin
      if (start) begin
        valid <= 1'b1;
        first <= 1'b1;
        last <= 1'b0;
        advance <= 1'b1;
        load <= 1'b1;
      end else if (valid & last) begin
        valid <= 1'b0;
        first <= 1'b0;
        last <= 1'b0;
        advance <= 1'b0;
        load <= 1'b0;
      end else if (valid) begin
        first <= 1'b0;
        last <= pair_last_next & ({1'b0, base_next} + (BASE_WIDTH + 1)'(LANES) >= (BASE_WIDTH + 1)'(POSITIONS));
        advance <= wrap;
        load <= wrap & ~pair_last_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (start) begin
        base <= '0;
        step <= '0;
        row <= '0;
        load_row <= '0;
        load_offset <= '0;
      end else if (valid) begin
        base <= base_next;
        step <= step_next;
        row <= row_next;
        load_row <= load_row_next;
        // the load position moves by one row on each wrap, so its step plus row is counted
        // here instead of added behind the register
        if (wrap) begin
          load_offset <= (load_row == ROW_WIDTH'(ROWS - 1)) ? load_offset - OFFSET_WIDTH'(ROWS - 2) : load_offset + 1'b1;
        end
      end
    end
  end

  // after the first record the load position is the one after (step, row)
  offset_counted: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (valid & ~first) |-> load_offset == ((row == ROW_WIDTH'(ROWS - 1)) ? OFFSET_WIDTH'(step) + 1'b1 : OFFSET_WIDTH'(step) + OFFSET_WIDTH'(row) + 1'b1));

endmodule
