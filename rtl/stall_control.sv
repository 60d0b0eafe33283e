module stall_control (
  input  logic       clk,
  input  logic       reset_search,
  input  logic [2:0] underrun,
  input  logic       result_due,
  input  logic       result_push,
  input  logic [2:0] result_free,
  output logic [2:0] stall_fine,
  output logic       stall_coarse,
  output logic       stall_broadcast,
  output logic       stall_pass,
  output logic       stall_decision
);

  logic queue_full;
  logic stall_next;

  // free entries after this cycle's push, not counting next cycle's pop
  assign queue_full = result_free == {2'b00, result_push};
  assign stall_next = (|underrun) | (result_due & queue_full);

  // one register per consumer, so each enable tree starts at its own flop
  always_ff @(posedge clk) begin
    if (reset_search) begin
      stall_fine <= 3'b000;
      stall_coarse <= 1'b0;
      stall_broadcast <= 1'b0;
      stall_pass <= 1'b0;
      stall_decision <= 1'b0;
    end else begin
      stall_fine <= {3{stall_next}};
      stall_coarse <= stall_next;
      stall_broadcast <= stall_next;
      stall_pass <= stall_next;
      stall_decision <= stall_next;
    end
  end

endmodule
