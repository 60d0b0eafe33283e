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

  // release 1.2 on the same inputs
  logic         release_cb_tready;
  logic         release_rf_tready;
  logic         release_rq_valid;
  logic [47:0]  release_rq_data;
  logic         release_res_tvalid;
  logic [63:0]  release_res_tdata;
  logic [15:0]  release_scan_out;

  release_1_2_colobus_me u_release (
    .cb_tready  (release_cb_tready),
    .rf_tready  (release_rf_tready),
    .rq_valid   (release_rq_valid),
    .rq_data    (release_rq_data),
    .res_tvalid (release_res_tvalid),
    .res_tdata  (release_res_tdata),
    .scan_out   (release_scan_out),
    .*
  );

  // release 1.2 beat and patched beat of every marked block, from the models
  logic [63:0] map_words [1 + 2 * MAP_DEPTH];
  int pairs = -1;
  logic [63:0] release_beat [MAP_DEPTH];
  logic [63:0] patched_beat [MAP_DEPTH];

  int edges = 0;
  int cycle = 0;
  int compared = 0;
  int mismatched = 0;
  int idle_mismatched = 0;
  int mapped_cycles = 0;
  int mapped_beats = 0;
  int held_cycles = 0;
  int stalled_cycles = 0;
  logic differs;
  logic idle_differs;
  logic reported = 1'b0;

  task automatic load_map();
    string path;
    path = {"tests/cases/", colobus_me_tb.case_name, "/exclusion_map.hex"};
    foreach (map_words[i]) begin
      map_words[i] = 'x;
    end
    $readmemh(path, map_words);
    if ($isunknown(map_words[0]) || map_words[0] > MAP_DEPTH) begin
      colobus_me_tb.record_error({"lockstep: no exclusion map in ", path});
      $error("lockstep: no exclusion map in %s", path);
      return;
    end
    pairs = int'(map_words[0]);
    for (int i = 0; i < pairs; i++) begin
      release_beat[i] = map_words[1 + 2 * i];
      patched_beat[i] = map_words[2 + 2 * i];
      if ($isunknown({release_beat[i], patched_beat[i]})) begin
        colobus_me_tb.record_error($sformatf("lockstep: exclusion map %s ends before pair %0d of %0d", path, i, pairs));
        $error("lockstep: exclusion map %s ends before pair %0d of %0d", path, i, pairs);
      end
    end
    $display("LOCKSTEP MAP %0d pairs from %s", pairs, path);
  endtask

  function automatic logic [63:0] mapped(input logic [63:0] beat);
    for (int i = 0; i < pairs; i++) begin
      if (beat === release_beat[i]) begin
        return patched_beat[i];
      end
    end
    return beat;
  endfunction

  // the fine pass of parity p searches a block with a penalty of 0xFFFF
  function automatic logic marked_pass(input logic parity);
    for (int r = 0; r < 3; r++) begin
      if (colobus_me_tb.dut.u_search.fine_penalty[r][parity] === 16'hFFFF) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic compare(input string name, input logic [63:0] value, input logic [63:0] expected,
                         input logic idle = 1'b0, input string valid_name = "");
    if (value !== expected) begin
      if (!idle) begin
        if (mismatched == 0) begin
          $display("LOCKSTEP MISMATCH cycle %0d %s: %h, release 1.2 %h", cycle, name, value, expected);
        end
        differs = 1'b1;
      end else begin
        if (idle_mismatched == 0) begin
          $display("LOCKSTEP IDLE DATA cycle %0d %s: %h, release 1.2 %h, %s low in both", cycle, name, value,
                   expected, valid_name);
        end
        idle_differs = 1'b1;
      end
    end
  endtask

  function automatic void summary();
    reported = 1'b1;
    $display("LOCKSTEP EXCLUSION %0d beats sent that the map changes, %0d cycles of changed result data, %0d of them held at the port, %0d stalled cycles in the fine pass of a marked block",
             mapped_beats, mapped_cycles, held_cycles, stalled_cycles);
    if (mismatched == 0 && idle_mismatched == 0 && compared > 0 && pairs >= 0) begin
      $display("LOCKSTEP PASS %0d cycles compared from cycle %0d", compared, FIRST_CYCLE);
    end else begin
      $display("LOCKSTEP FAIL %0d cycles compared from cycle %0d, %0d mismatched, %0d more only in idle data",
               compared, FIRST_CYCLE, mismatched, idle_mismatched);
    end
  endfunction

  always @(posedge clk) begin
    edges++;
  end

  // the release is judged at its ports alone, as in the lockstep with release 1.1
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
    if (cycle >= FIRST_CYCLE) begin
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
      if (colobus_me_tb.dut.u_search.u_control.running === 1'b1 && colobus_me_tb.dut.u_search.stall_decision === 1'b1 &&
          marked_pass(colobus_me_tb.dut.u_search.pass_parity)) begin
        stalled_cycles++;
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
        colobus_me_tb.record_error($sformatf("lockstep: outputs differ from release 1.2 in cycle %0d", cycle));
        $error("lockstep: outputs differ from release 1.2 in cycle %0d", cycle);
      end
      if (differs) begin
        mismatched++;
      end else if (idle_differs) begin
        idle_mismatched++;
      end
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
