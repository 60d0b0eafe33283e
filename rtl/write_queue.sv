module write_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 142,
  parameter int CONTROL_WIDTH = 14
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
  localparam int DATA_COPIES = 2;
  localparam int DATA_SLICE = (WIDTH - CONTROL_WIDTH + DATA_COPIES - 1) / DATA_COPIES;
  localparam int COPIES = DATA_COPIES + 1;

  logic [POINTER_BITS-1:0]      write_pointer;
  logic [COPIES-1:0][DEPTH-1:0] read_select;
  logic [DEPTH-1:0]             occupied;
  logic [DEPTH-1:0]             entry_enable;
  logic [DEPTH-1:0]             entry_clock;
  logic [DEPTH-1:0][WIDTH-1:0]  entry;

  // pointers; the read side is one-hot, with one copy for the upper CONTROL_WIDTH bits of the head,
  // so that the control bits that decide the pop see a light select, and copies for slices of the rest
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= {COPIES{DEPTH'(1)}};
      occupied <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        for (int copy = 0; copy < COPIES; copy++) begin
          read_select[copy] <= {read_select[copy][DEPTH-2:0], read_select[copy][DEPTH-1]};
        end
      end
      // the fill level is a thermometer, so that the late pop only selects a shift
      if (push != pop) begin
        occupied <= push ? {occupied[DEPTH-2:0], 1'b1} : {1'b0, occupied[DEPTH-1:1]};
      end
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

  assign head_valid = occupied[0];
  assign space = ~occupied[DEPTH-1];

  always_comb begin
    head_entry = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      int copy;
      copy = (bit_index >= WIDTH - CONTROL_WIDTH) ? DATA_COPIES : bit_index / DATA_SLICE;
      for (int i = 0; i < DEPTH; i++) begin
        head_entry[bit_index] = head_entry[bit_index] | (read_select[copy][i] & entry[i][bit_index]);
      end
    end
  end

  overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> space);
  underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> head_valid);
  select_one_hot: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    pop |-> $onehot(read_select[0]) && read_select == {COPIES{read_select[0]}});

endmodule
