module fine_reads_check (
  input        clk,
  input        reset,
  input        stall,
  input        pass_ready,
  input        window_released,
  input [11:0] window_base,
  input [14:0] qdx,
  input [11:0] qdy,
  input [2:0]  block_slot
);

  wire both_read;
  wire lookahead;

  fine_reads u_reads (
    .clk             (clk),
    .reset           (reset),
    .stall           (stall),
    .pass_ready      (pass_ready),
    .window_released (window_released),
    .window_base     (window_base),
    .qdx             (qdx),
    .qdy             (qdy),
    .block_slot      (block_slot),
    .both_read       (both_read),
    .lookahead       (lookahead)
  );

  // the run starts in reset, with the stall register cleared by it
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (reset);
      assume (!stall);
    end
    if (started) begin
      assert (!(both_read && lookahead));
      cover (both_read);
    end
  end

endmodule
