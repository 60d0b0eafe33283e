`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  colobus_me dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .cb_tvalid  (1'b0),
    .cb_tready  (),
    .cb_tdata   (128'd0),
    .cb_tuser   (2'd0),
    .cb_tlast   (1'b0),
    .rf_tvalid  (1'b0),
    .rf_tready  (),
    .rf_tdata   (128'd0),
    .rf_tlast   (1'b0),
    .rq_valid   (),
    .rq_ready   (1'b0),
    .rq_data    (),
    .res_tvalid (),
    .res_tready (1'b0),
    .res_tdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shift clock, 200 MHz
  always #2.5 clk = ~clk;

  int unsigned       scan_flops;
  int unsigned       seed = 1;
  int unsigned       length [CHAINS];
  int unsigned       compared [CHAINS];
  int unsigned       misses [CHAINS];
  logic [CHAINS-1:0] steady;
  logic [CHAINS-1:0] sample;
  logic [CHAINS-1:0] pattern [$];
  int unsigned       failures = 0;

  // one shift: read what the last edge left at scan_out, then set scan_in for the next edge
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = value;
  endtask

  initial begin
    int unsigned longest;
    int unsigned total;
    int unsigned found;
    int unsigned shortest;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops == 0) begin
      $error("no +scan_flops=N given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // flush with zeros
    // No chain can be longer than the netlist has scan flops, so after that many
    // shifts every flop holds a known value and every output is constant.
    for (int unsigned step = 0; step < scan_flops; step++) begin
      shift('0, sample);
    end
    shift('0, steady);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(steady[chain])) begin
        $display("chain %0d: scan_out unknown after %0d shifts of zeros", chain, scan_flops);
        failures++;
      end
    end

    // chain lengths from a single one shifted in
    shift('1, sample);
    found = 0;
    for (int unsigned step = 1; step <= scan_flops && found < CHAINS; step++) begin
      shift('0, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && sample[chain] !== steady[chain]) begin
          length[chain] = step;
          found++;
        end
      end
    end

    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: the one shifted in never reached scan_out[%0d] in %0d shifts", chain, chain, scan_flops);
        failures++;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      total += length[chain];
    end

    // random pattern through the whole of every chain
    // An odd chain returns the complement, because every scan flop inverts.
    for (int unsigned step = 0; step <= 2 * longest; step++) begin
      pattern.push_back(CHAINS'($urandom()));
      shift(pattern[step], sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] != 0 && step >= length[chain]) begin
          compared[chain]++;
          if (sample[chain] !== (pattern[step - length[chain]][chain] ^ length[chain][0])) begin
            if (misses[chain] == 0) begin
              $display("chain %0d: first miss at shift %0d, scan_out %b, expected %b", chain, step,
                       sample[chain], pattern[step - length[chain]][chain] ^ length[chain][0]);
            end
            misses[chain]++;
          end
        end
      end
    end

    // results, with every chain within one flop of an even share
    shortest = scan_flops / CHAINS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  compared %5d  misses %5d", chain, length[chain], compared[chain], misses[chain]);
      if (misses[chain] != 0) begin
        failures++;
      end
      if (length[chain] < shortest || length[chain] > shortest + (scan_flops % CHAINS != 0)) begin
        $display("chain %0d: %0d flops, where balanced chains hold %0d or %0d", chain, length[chain], shortest, shortest + 1);
        failures++;
      end
    end
    $display("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
    if (total != scan_flops) begin
      failures++;
    end

    if (failures != 0) begin
      $error("SCAN SHIFT FAIL (%0d faults)", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
