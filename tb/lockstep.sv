`timescale 1ns/1ps

module lockstep_compare (
  input logic         clk,
  input logic         rst_n,
  input logic         cb_tvalid,
  input logic         cb_tready,
  input logic [127:0] cb_tdata,
  input logic [1:0]   cb_tuser,
  input logic         cb_tlast,
  input logic         rf_tvalid,
  input logic         rf_tready,
  input logic [127:0] rf_tdata,
  input logic         rf_tlast,
  input logic         rq_valid,
  input logic         rq_ready,
  input logic [47:0]  rq_data,
  input logic         res_tvalid,
  input logic         res_tready,
  input logic [63:0]  res_tdata,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  localparam int FIRST_CYCLE = 4;
  localparam int MAP_DEPTH = 128;
  localparam int CROSSING_DEPTH = 16;

  // release 2.0 on the same inputs
  logic         release_cb_tready;
  logic         release_rf_tready;
  logic         release_rq_valid;
  logic [47:0]  release_rq_data;
  logic         release_res_tvalid;
  logic [63:0]  release_res_tdata;
  logic [15:0]  release_scan_out;

  release_2_0_colobus_me u_release (
    .cb_tready  (release_cb_tready),
    .rf_tready  (release_rf_tready),
    .rq_valid   (release_rq_valid),
    .rq_data    (release_rq_data),
    .res_tvalid (release_res_tvalid),
    .res_tdata  (release_res_tdata),
    .scan_out   (release_scan_out),
    .*
  );

  // release 2.0 beat and revision 2.1 beat of every block searched with the reset value, from
  // the models
  logic [63:0] map_words [1 + 2 * MAP_DEPTH];
  int pairs = -1;
  logic [63:0] release_beat [MAP_DEPTH];
  logic [63:0] design_beat [MAP_DEPTH];

  // reset-value blocks whose coarse winner crosses the -11 line before a slide
  logic [63:0] crossing_words [1 + CROSSING_DEPTH];
  int crossings = -1;

  int edges = 0;
  int cycle = 0;
  int compared = 0;
  int mismatched = 0;
  int idle_mismatched = 0;
  int mapped_cycles = 0;
  int mapped_beats = 0;
  int held_cycles = 0;
  int stop_cycle = -1;
  string stop_block = "";
  string stop_point = "";
  logic [7:0] search_x = 'x;
  logic [7:0] search_y = 'x;
  logic differs;
  logic idle_differs;
  logic reported = 1'b0;

  // +lockstep_cases=FOLDER reads the maps from a copy of the cases
  string cases = "tests/cases";

  task automatic load_map();
    string path;
    void'($value$plusargs("lockstep_cases=%s", cases));
    path = {cases, "/", colobus_me_tb.case_name, "/reset_value_map.hex"};
    foreach (map_words[i]) begin
      map_words[i] = 'x;
    end
    $readmemh(path, map_words);
    if ($isunknown(map_words[0]) || map_words[0] > MAP_DEPTH) begin
      colobus_me_tb.record_error({"lockstep: no reset-value map in ", path});
      $error("lockstep: no reset-value map in %s", path);
      return;
    end
    pairs = int'(map_words[0]);
    for (int i = 0; i < pairs; i++) begin
      release_beat[i] = map_words[1 + 2 * i];
      design_beat[i] = map_words[2 + 2 * i];
      if ($isunknown({release_beat[i], design_beat[i]})) begin
        colobus_me_tb.record_error($sformatf("lockstep: map %s ends before pair %0d of %0d", path, i, pairs));
        $error("lockstep: map %s ends before pair %0d of %0d", path, i, pairs);
      end
    end

    path = {cases, "/", colobus_me_tb.case_name, "/coarse_crossings.hex"};
    foreach (crossing_words[i]) begin
      crossing_words[i] = 'x;
    end
    $readmemh(path, crossing_words);
    if ($isunknown(crossing_words[0]) || crossing_words[0] > CROSSING_DEPTH) begin
      colobus_me_tb.record_error({"lockstep: no crossing list in ", path});
      $error("lockstep: no crossing list in %s", path);
      return;
    end
    crossings = int'(crossing_words[0]);
    for (int i = 0; i < crossings; i++) begin
      if ($isunknown(crossing_words[1 + i])) begin
        colobus_me_tb.record_error($sformatf("lockstep: crossing list %s ends before entry %0d of %0d", path, i, crossings));
        $error("lockstep: crossing list %s ends before entry %0d of %0d", path, i, crossings);
      end
    end
    $display("LOCKSTEP MAP %0d pairs and %0d crossings from %s/%s", pairs, crossings, cases, colobus_me_tb.case_name);
  endtask

  function automatic logic [63:0] mapped(input logic [63:0] beat);
    for (int i = 0; i < pairs; i++) begin
      if (beat === release_beat[i]) begin
        return design_beat[i];
      end
    end
    return beat;
  endfunction

  // The crossing block's coarse decision is the last cycle compared. The design and release 2.0
  // must both show the model's coarse offsets there, one on each side of the line.
  task automatic check_crossing();
    logic [2:0] done;
    logic [2:0] release_done;
    logic [63:0] word;
    int reference;
    done = colobus_me_tb.dut.u_refill.u_requester.coarse_done;
    release_done = u_release.u_refill.u_requester.coarse_done;
    for (int i = 0; i < crossings; i++) begin
      word = crossing_words[1 + i];
      reference = int'(word[17:16]);
      if (done[reference] === 1'b1 && search_x === word[7:0] && search_y === word[15:8]) begin
        stop_cycle = cycle;
        stop_block = $sformatf("block (%0d, %0d) reference %0d", word[7:0], word[15:8], reference);
        stop_point = {"the coarse decision of ", stop_block};
        $display("LOCKSTEP CROSSING cycle %0d %s: coarse qdx %0d, release 2.0 %0d",
                 cycle, stop_block, $signed(colobus_me_tb.dut.u_refill.u_requester.coarse_qdx[reference]),
                 $signed(u_release.u_refill.u_requester.coarse_qdx[reference]));
        if (release_done[reference] !== 1'b1 ||
            colobus_me_tb.dut.u_refill.u_requester.coarse_qdx[reference] !== word[28:24] ||
            u_release.u_refill.u_requester.coarse_qdx[reference] !== word[36:32]) begin
          colobus_me_tb.record_error($sformatf("lockstep: coarse decision of %s is not the model's (qdx %0d, release 2.0 %0d)",
                                               stop_block, $signed(word[28:24]), $signed(word[36:32])));
          $error("lockstep: coarse decision of %s is not the model's", stop_block);
        end
        return;
      end
    end
  endtask

  task automatic compare(input string name, input logic [63:0] value, input logic [63:0] expected,
                         input logic idle = 1'b0, input string valid_name = "");
    if (value !== expected) begin
      if (!idle) begin
        if (mismatched == 0) begin
          $display("LOCKSTEP MISMATCH cycle %0d %s: %h, release 2.0 %h", cycle, name, value, expected);
        end
        differs = 1'b1;
      end else begin
        if (idle_mismatched == 0) begin
          $display("LOCKSTEP IDLE DATA cycle %0d %s: %h, release 2.0 %h, %s low in both", cycle, name, value,
                   expected, valid_name);
        end
        idle_differs = 1'b1;
      end
    end
  endtask

  function automatic void summary();
    string span;
    reported = 1'b1;
    span = stop_cycle < 0 ? "in full" : $sformatf("to cycle %0d, %s", stop_cycle, stop_point);
    $display("LOCKSTEP RESET VALUE %0d beats sent that the map changes, %0d cycles of changed result data, %0d of them held at the port",
             mapped_beats, mapped_cycles, held_cycles);
    if (mismatched == 0 && idle_mismatched == 0 && compared > 0 && pairs >= 0 && crossings >= 0) begin
      $display("LOCKSTEP PASS %0d cycles compared from cycle %0d %s", compared, FIRST_CYCLE, span);
    end else begin
      $display("LOCKSTEP FAIL %0d cycles compared from cycle %0d %s, %0d mismatched, %0d more only in idle data",
               compared, FIRST_CYCLE, span, mismatched, idle_mismatched);
    end
  endfunction

  always @(posedge clk) begin
    edges++;
  end

  // release 2.0 is judged at its ports, besides its coarse decision at a crossing
  always @(negedge clk) begin
    if (edges == 1) begin
      load_map();
    end
    if (edges == 4) begin
      $assertoff(0, u_release);
    end
  end

  // ports at the falling edge, counted to the cycle of the rising edge that samples them
  always @(negedge clk) begin
    logic [63:0] release_result;
    differs = 1'b0;
    idle_differs = 1'b0;
    cycle = edges + 1;

    // The design asks for a second fetch with other rectangles than release 2.0 and writes its
    // words earlier, so the ports may differ from the record of the first such block on.
    if (stop_cycle < 0 && colobus_me_tb.dut.u_refill.u_requester.record_push === 1'b1 &&
        colobus_me_tb.dut.u_refill.u_requester.record_second !== 3'b000) begin
      stop_cycle = cycle;
      stop_point = "the record of the first block with a second fetch";
    end
    if (cycle >= FIRST_CYCLE && stop_cycle < 0) begin
      release_result = mapped(release_res_tdata);
      if (release_result !== release_res_tdata) begin
        mapped_cycles++;
        if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
          mapped_beats++;
        end
        if (res_tvalid === 1'b1 && res_tready !== 1'b1) begin
          held_cycles++;
        end
      end

      compare("cb_tready", cb_tready, release_cb_tready);
      compare("rf_tready", rf_tready, release_rf_tready);
      compare("rq_valid", rq_valid, release_rq_valid);
      compare("rq_data", rq_data, release_rq_data, rq_valid === 1'b0 && release_rq_valid === 1'b0, "rq_valid");
      compare("res_tvalid", res_tvalid, release_res_tvalid);
      compare("res_tdata", res_tdata, release_result, res_tvalid === 1'b0 && release_res_tvalid === 1'b0,
              "res_tvalid");
      compare("scan_out", scan_out, release_scan_out);
      compared++;
      if ((differs || idle_differs) && mismatched + idle_mismatched == 0) begin
        colobus_me_tb.record_error($sformatf("lockstep: outputs differ from release 2.0 in cycle %0d", cycle));
        $error("lockstep: outputs differ from release 2.0 in cycle %0d", cycle);
      end
      if (differs) begin
        mismatched++;
      end else if (idle_differs) begin
        idle_mismatched++;
      end
      check_crossing();
    end

    // the block whose coarse search runs next
    if (colobus_me_tb.dut.u_refill.u_requester.header_take === 1'b1) begin
      search_x = colobus_me_tb.dut.u_refill.u_requester.header_block_x;
      search_y = colobus_me_tb.dut.u_refill.u_requester.header_block_y;
    end

    if (colobus_me_tb.drain_left == 1 && !reported) begin
      summary();
    end
  end

  final begin
    if (!reported) begin
      summary();
    end
  end

endmodule

bind colobus_me lockstep_compare u_lockstep (.*);
