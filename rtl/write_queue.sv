module write_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 142
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             space
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic [DEPTH-1:0]            entry_enable;
  logic [DEPTH-1:0]            entry_clock;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = reset | (push & (write_pointer == POINTER_BITS'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= push_entry;
    end

    assign entry[i] = value;
  end

  assign head_valid = count != '0;
  assign head_entry = entry[read_pointer];
  assign space = count != (POINTER_BITS + 1)'(DEPTH);

  overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> space);
  underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> head_valid);

endmodule
