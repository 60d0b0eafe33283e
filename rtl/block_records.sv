module block_records (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         header_write,
  input  logic [2:0]   header_slot,
  input  logic [87:0]  header_fields,
  input  logic [74:0]  header_configuration,
  input  logic [3:0]   commit_pointer,
  input  logic         header_take,
  output logic         header_valid,
  output logic [87:0]  header_head,
  input  logic         block_take,
  input  logic         block_ready,
  output logic         block_pop,
  output logic [3:0]   block_pointer,
  output logic [87:0]  block_fields,
  output logic [74:0]  block_configuration
);

  import colobus_me_pkg::*;

  logic [87:0]  record_fields [BLOCK_SLOTS];
  logic [74:0]  record_configuration [BLOCK_SLOTS];
  logic [3:0]   header_pointer;
  logic         header_pop;

  // one record per slot, written when its header is accepted
  for (genvar slot = 0; slot < BLOCK_SLOTS; slot++) begin : g_record
    logic         header_clock;
    logic [87:0]  fields;
    logic [74:0]  configuration;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      ((header_write & (header_slot == 3'(slot))) | reset),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      fields <= header_fields;
      configuration <= header_configuration;
    end

    assign record_fields[slot] = fields;
    assign record_configuration[slot] = configuration;
  end

  // read pointers of the refill and search units
  assign header_pop = header_take & header_valid;
  assign block_pop = block_take & block_ready;

  // header valid drops for one cycle after a take, while the output registers
  // load the next record, so that a take does not steer the record select
  always_ff @(posedge clk) begin
    if (reset) begin
      header_pointer <= 4'd0;
      header_valid <= 1'b0;
      block_pointer <= 4'd0;
    end else begin
      header_pointer <= header_pointer + {3'd0, header_pop};
      header_valid <= (header_pointer != commit_pointer) & ~header_pop;
      block_pointer <= block_pointer + {3'd0, block_pop};
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    header_head <= record_fields[header_pointer[2:0]];
    block_fields <= record_fields[block_pointer[2:0]];
    block_configuration <= record_configuration[block_pointer[2:0]];
  end

endmodule
