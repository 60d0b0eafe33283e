module packet_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stream_valid,
  input  logic [87:0]  beat_fields,
  input  logic [1:0]   stream_user,
  output logic         stream_ready,
  input  logic         slot_release,
  input  logic [2:0]   slot_release_id,
  output logic         header_write,
  output logic [2:0]   open_slot,
  output logic [74:0]  shadow_configuration,
  output logic [3:0]   commit_pointer,
  output logic         row_write_request,
  output logic [6:0]   row_write_address,
  input  logic         row_write_grant
);

  import colobus_me_pkg::*;

  localparam logic [1:0] BEAT_ROW = 2'd0;
  localparam logic [1:0] BEAT_HEADER = 2'd1;
  localparam logic [1:0] BEAT_CONFIG = 2'd2;

  logic        block_open;
  logic [3:0]  row_count;
  logic [7:0]  slot_busy;
  logic        slot_free;
  logic [2:0]  following_slot;
  logic        open_slot_freed;
  logic        following_slot_freed;
  logic        header_accept;
  logic        config_accept;
  logic        row_accept;
  logic        last_row;
  logic        config_clock;
  logic [3:0]  coarse_range_x;
  logic [2:0]  coarse_range_y;
  logic [3:0]  fine_range;
  logic [74:0] configuration_next;

  assign open_slot = commit_pointer[2:0];

  // beat decode
  assign header_accept = stream_valid & (stream_user == BEAT_HEADER) & slot_free;
  assign config_accept = stream_valid & (stream_user == BEAT_CONFIG);
  assign row_write_request = stream_valid & (stream_user == BEAT_ROW) & block_open;
  assign row_write_address = {open_slot, row_count};
  assign row_accept = row_write_request & row_write_grant;
  assign last_row = row_accept & (row_count == 4'd15);
  assign header_write = header_accept;

  // rows wait for the buffer and headers for a free slot, other beats never wait
  always_comb begin
    case (stream_user)
      BEAT_ROW: stream_ready = ~block_open | row_write_grant;
      BEAT_HEADER: stream_ready = slot_free;
      default: stream_ready = 1'b1;
    endcase
  end

  // open block
  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
      row_count <= 4'd0;
      commit_pointer <= 4'd0;
    end else begin
      if (header_accept) begin
        block_open <= 1'b1;
      end else if (config_accept | last_row) begin
        block_open <= 1'b0;
      end
      if (header_accept) begin
        row_count <= 4'd0;
      end else if (row_accept) begin
        row_count <= row_count + 4'd1;
      end
      if (last_row) begin
        commit_pointer <= commit_pointer + 4'd1;
      end
    end
  end

  // slot occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= 8'd0;
    end else begin
      if (slot_release) begin
        slot_busy[slot_release_id] <= 1'b0;
      end
      if (last_row) begin
        slot_busy[open_slot] <= 1'b1;
      end
    end
  end

  // whether the slot of the next header is free, kept as a register
  // because the slot lookup is too deep to sit in front of the beat decode
  assign following_slot = open_slot + 3'd1;
  assign open_slot_freed = ~slot_busy[open_slot] | (slot_release & (slot_release_id == open_slot));
  assign following_slot_freed = ~slot_busy[following_slot] | (slot_release & (slot_release_id == following_slot));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= 1'b1;
    end else if (last_row) begin
      slot_free <= following_slot_freed;
    end else begin
      slot_free <= open_slot_freed;
    end
  end

  // range limits
  assign coarse_range_x = (beat_fields[71:64] > 8'(COARSE_RANGE_X)) ? 4'(COARSE_RANGE_X) : beat_fields[67:64];
  assign coarse_range_y = (beat_fields[79:72] > 8'(COARSE_RANGE_Y)) ? 3'(COARSE_RANGE_Y) : beat_fields[74:72];
  assign fine_range = (beat_fields[87:80] > 8'(FINE_RANGE)) ? 4'(FINE_RANGE) : beat_fields[83:80];

  // shadow configuration
  assign configuration_next = reset ? {4'(FINE_RANGE), 3'(COARSE_RANGE_Y), 4'(COARSE_RANGE_X), 64'd16} : {fine_range, coarse_range_y, coarse_range_x, beat_fields[63:0]};

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    shadow_configuration <= configuration_next;
  end

endmodule
