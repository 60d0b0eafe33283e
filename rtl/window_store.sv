module window_store #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [127:0]         push_data,
  input  logic [1:0]           push_bank,
  input  logic [7:0]           push_address,
  input  logic                 push_write,
  input  logic                 push_marker,
  input  logic                 push_second,
  input  logic                 push_parity,
  output logic                 queue_space,
  output logic                 marker_written,
  output logic                 second_written,
  output logic                 second_parity,

  input  logic                 fine_next_read,
  input  logic [6:0]           fine_next_row,
  input  logic [3:0]           fine_next_slot,
  input  logic                 stall_next,
  input  logic                 fine_read,
  input  logic [6:0]           fine_row,
  input  logic [3:0]           fine_slot,
  output logic [383:0]         fine_data,
  output logic                 fine_valid,

  output logic [2:0]           bank_read_enable,
  output logic [2:0]           bank_write_enable,
  output logic [2:0][7:0]      bank_address,
  output logic [127:0]         bank_write_data,
  input  logic [2:0][127:0]    bank_read_data,

  input  logic                 coarse_done,
  input  logic [4:0]           coarse_qdx,
  input  logic [3:0]           coarse_qdy,
  input  logic                 fine_end,
  input  logic                 fine_running,
  input  logic [3:0]           running_base,
  input  logic                 running_parity,
  input  logic [3:0]           waiting_base,
  input  logic                 waiting_parity
);

  localparam int ENTRY_BITS = 142;

  function automatic logic [1:0] row_mod3(input logic [6:0] row);
    row_mod3 = 2'(row % 7'd3);
  endfunction

  function automatic logic [1:0] slot_mod3(input logic [3:0] slot);
    slot_mod3 = 2'(slot % 4'd3);
  endfunction

  function automatic logic [1:0] slot_div3(input logic [3:0] slot);
    slot_div3 = 2'(slot / 4'd3);
  endfunction

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    add_mod3 = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] negate_mod3(input logic [1:0] a);
    negate_mod3 = (a == 2'd0) ? 2'd0 : 2'd3 - a;
  endfunction

  // write queue
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  pop;
  logic                  head_write;
  logic                  head_marker;
  logic                  head_second;
  logic                  head_parity;
  logic [1:0]            head_bank;
  logic [7:0]            head_address;
  logic [127:0]          head_data;

  write_queue #(
    .DEPTH         (QUEUE_DEPTH),
    .WIDTH         (ENTRY_BITS),
    .CONTROL_WIDTH (ENTRY_BITS - 128)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry ({push_write, push_marker, push_second, push_parity, push_bank, push_address, push_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .space      (queue_space)
  );

  assign {head_write, head_marker, head_second, head_parity, head_bank, head_address, head_data} = head_entry;

  // bank access for the next cycle
  logic            read_next;
  logic            write_next;
  logic [1:0]      next_row_residue;
  logic [2:0][7:0] read_address;

  // a stall is raised in the next cycle whenever underrun is high, so no read is presented then
  assign read_next = fine_next_read & ~stall_next;
  assign pop = head_valid & (~head_write | ~read_next);
  assign write_next = pop & head_write;

  // the slot of a pass is fixed a cycle before its first read, so the column group of each bank
  // is looked up from a table registered for the three row residues
  logic [2:0][2:0][1:0] group_table;

  always_ff @(posedge clk) begin
    for (int residue = 0; residue < 3; residue++) begin
      for (int bank = 0; bank < 3; bank++) begin
        logic [1:0] offset;
        offset = add_mod3(2'(bank), negate_mod3(add_mod3(2'(residue), slot_mod3(fine_next_slot))));
        if (3'(slot_mod3(fine_next_slot)) + 3'(offset) >= 3'd3) begin
          group_table[residue][bank] <= (slot_div3(fine_next_slot) == 2'd2) ? 2'd0 : slot_div3(fine_next_slot) + 2'd1;
        end else begin
          group_table[residue][bank] <= slot_div3(fine_next_slot);
        end
      end
    end
  end

  assign next_row_residue = row_mod3(fine_next_row);

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      read_address[bank] = {fine_next_row, 1'b0} + {1'b0, fine_next_row} + 8'(group_table[next_row_residue][bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read_enable <= '0;
      bank_write_enable <= '0;
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        bank_read_enable[bank] <= read_next;
        bank_write_enable[bank] <= write_next & (head_bank == 2'(bank));
      end
    end
  end

  // read and write addresses have registers of their own, and the enables choose between them at
  // the macro, so that the late read decision (it waits for the stall lookahead) reaches only the
  // enable registers and the queue pointers
  logic [2:0][7:0] read_bank_address;
  logic [7:0]      write_address;

  always_ff @(posedge clk) begin
    read_bank_address <= read_address;
    if (head_valid) begin
      write_address <= head_address;
      bank_write_data <= head_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_address[bank] = bank_write_enable[bank] ? write_address : read_bank_address[bank];
    end
  end

  assign marker_written = pop & head_marker;
  assign second_written = write_next & head_second;
  assign second_parity = head_parity;

  // read data in slot order
  logic [1:0] prepared_residue;
  logic [2:0] rotation;
  logic [2:0] rotation_delayed;
  logic       read_delayed;

  always_ff @(posedge clk) begin
    // taken from the lookahead, which matches the read presented in the next cycle
    prepared_residue <= add_mod3(next_row_residue, slot_mod3(fine_next_slot));
    rotation <= 3'b001 << prepared_residue;
    rotation_delayed <= rotation;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_delayed <= 1'b0;
      fine_valid <= 1'b0;
    end else begin
      read_delayed <= fine_read;
      fine_valid <= read_delayed;
    end
  end

  always_comb begin
    fine_data = '0;
    if (rotation_delayed[0]) begin
      fine_data = fine_data | {bank_read_data[2], bank_read_data[1], bank_read_data[0]};
    end
    if (rotation_delayed[1]) begin
      fine_data = fine_data | {bank_read_data[0], bank_read_data[2], bank_read_data[1]};
    end
    if (rotation_delayed[2]) begin
      fine_data = fine_data | {bank_read_data[1], bank_read_data[0], bank_read_data[2]};
    end
  end

  // every presented read was prepared from the lookahead of the cycle before
  logic [6:0] prepared_row;
  logic [3:0] prepared_slot;

  always_ff @(posedge clk) begin
    prepared_row <= fine_next_row;
    prepared_slot <= fine_next_slot;
  end

  slot_settled: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    fine_next_read |-> fine_next_slot == prepared_slot);

  read_prepared: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    fine_read |-> bank_read_enable[0] && prepared_row == fine_row && prepared_slot == fine_slot);

  // live fine regions, for the overwrite check
  logic [1:0]      winner_count;
  logic [1:0][4:0] winner_qdx;
  logic [1:0][3:0] winner_qdy;

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_count <= '0;
    end else begin
      winner_count <= winner_count + 2'(coarse_done) - 2'(fine_end);
    end
    if (fine_end) begin
      winner_qdx[0] <= winner_qdx[1];
      winner_qdy[0] <= winner_qdy[1];
    end
    if (coarse_done) begin
      if (winner_count == 2'd0 || (winner_count == 2'd1 && fine_end)) begin
        winner_qdx[0] <= coarse_qdx;
        winner_qdy[0] <= coarse_qdy;
      end else begin
        winner_qdx[1] <= coarse_qdx;
        winner_qdy[1] <= coarse_qdy;
      end
    end
  end

  function automatic logic region_hit(input int row, input int slot, input int base, input int qdx, input int qdy);
    int column;
    column = (slot - base + 9) % 9;
    region_hit = row >= 24 + 4 * qdy && row <= 55 + 4 * qdy &&
                 column >= (56 + 4 * qdx) / 16 && column <= (87 + 4 * qdx) / 16;
  endfunction

  // reads presented by the running pass; region row k is read for the last time by read 16 k for
  // k <= 16 and by read 240 + k above
  logic [8:0] pass_reads;

  always_ff @(posedge clk) begin
    if (reset || fine_end) begin
      pass_reads <= '0;
    end else if (fine_read) begin
      pass_reads <= pass_reads + 9'd1;
    end
  end

  function automatic logic row_ahead(input int row, input int reads, input int qdy);
    int k;
    k = row - 24 - 4 * qdy;
    row_ahead = reads <= ((k <= 16) ? 16 * k : 240 + k);
  endfunction

  // a word of block n only has to keep clear of the regions of older blocks. While pass k runs,
  // only its own second fetch may write into it, and other words only into rows that it has read
  // for the last time. Before the waiting pass j starts, the leftover second fetch of block j - 1
  // carries the same pels as window j.
  logic written_parity;
  logic written_second;

  always_ff @(posedge clk) begin
    written_parity <= head_parity;
    written_second <= head_second;
  end

  // The state goes in as arguments, so that the assertion samples it with the write and not
  // after the edge.
  function automatic logic live_write(input int bank, input int address, input logic running,
                                      input logic [1:0] count, input logic second, input logic parity,
                                      input logic run_parity, input logic wait_parity, input int run_base,
                                      input int wait_base, input int qdx, input int qdy, input int reads);
    int row;
    int slot;
    row = address / 3;
    slot = 3 * (address % 3) + (bank - row % 3 + 3) % 3;
    live_write = 1'b0;
    if (running) begin
      if (count != 2'd0 && !(second && parity == run_parity)) begin
        live_write = region_hit(row, slot, run_base, qdx, qdy) && row_ahead(row, reads, qdy);
      end
    end else if (count != 2'd0 && parity != wait_parity && !second) begin
      live_write = region_hit(row, slot, wait_base, qdx, qdy);
    end
  endfunction

  for (genvar bank = 0; bank < 3; bank++) begin : g_check
    no_live_overwrite: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      bank_write_enable[bank] |-> !live_write(bank, int'(bank_address[bank]), fine_running, winner_count,
                                              written_second, written_parity, running_parity, waiting_parity,
                                              int'(running_base), int'(waiting_base),
                                              int'($signed(winner_qdx[0])), int'($signed(winner_qdy[0])),
                                              int'(pass_reads)));
    one_access: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(bank_write_enable[bank] && bank_read_enable[bank]));
  end

  winners_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0) winner_count != 2'd3);

endmodule
