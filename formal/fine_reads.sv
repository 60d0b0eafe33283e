module fine_reads #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             reset,
  input logic             stall,
  input logic             pass_ready,
  input logic             window_released,
  input logic [2:0][3:0]  window_base,
  input logic [2:0][4:0]  qdx,
  input logic [2:0][3:0]  qdy,
  input logic [2:0]       block_slot,
  output logic            both_read,
  output logic            lookahead
);

  logic             start_taken;
  logic             start_parity;
  logic             fine_start;
  logic             fine_end;
  logic             row_read;
  logic [2:0]       row_slot;
  logic [3:0]       row_index;
  logic             slot_release;
  logic [2:0]       slot_release_id;
  logic [2:0]       fine_read;
  logic [2:0][6:0]  fine_row;
  logic [2:0][3:0]  fine_slot;
  logic             fine_free;
  logic [2:0]       fine_next_read;
  logic [2:0][6:0]  fine_next_row;
  logic [2:0][3:0]  fine_next_slot;
  logic             pass_valid;
  logic             pass_first;
  logic             pass_last;
  logic [4:0]       pass_base;
  logic [4:0]       pass_step;
  logic [3:0]       pass_row;
  logic             pass_advance;
  logic             pass_load;
  logic             pass_parity;
  logic [2:0][1:0]  window_offset;

  fine_control #(
    .LANES (LANES)
  ) u_control (.*);

  // fine read of the last cycle without a stall
  logic read_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_before <= 1'b0;
    end else if (!stall) begin
      read_before <= fine_read[0];
    end
  end

  // Underrun is raised only for a lookahead read, so a stall that meets two window reads in
  // flight can come from a full result queue alone.
  assign both_read = !reset && !stall && read_before && fine_read[0];
  assign lookahead = fine_next_read[0];

endmodule
