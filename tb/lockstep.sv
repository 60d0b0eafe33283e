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

  // the reset sampled at edge 1 reaches the units at edge 3, which fixes the ports from cycle 4
  localparam int FIRST_CYCLE = 4;

  // release 1.1 on the same inputs
  logic         release_cb_tready;
  logic         release_rf_tready;
  logic         release_rq_valid;
  logic [47:0]  release_rq_data;
  logic         release_res_tvalid;
  logic [63:0]  release_res_tdata;
  logic [15:0]  release_scan_out;

  release_1_1_colobus_me u_release (
    .cb_tready  (release_cb_tready),
    .rf_tready  (release_rf_tready),
    .rq_valid   (release_rq_valid),
    .rq_data    (release_rq_data),
    .res_tvalid (release_res_tvalid),
    .res_tdata  (release_res_tdata),
    .scan_out   (release_scan_out),
    .*
  );

  int edges = 0;
  int cycle = 0;
  int compared = 0;
  int mismatched = 0;
  int idle_mismatched = 0;
  logic differs;
  logic idle_differs;
  logic reported = 1'b0;

  // Data that differ while their valid is low in both designs still fail the run. They are
  // counted apart, so that a later difference in a transfer is printed too.
  task automatic compare(input string name, input logic [63:0] value, input logic [63:0] expected,
                         input logic idle = 1'b0, input string valid_name = "");
    if (value !== expected) begin
      if (!idle) begin
        if (mismatched == 0) begin
          $display("LOCKSTEP MISMATCH cycle %0d %s: %h, release 1.1 %h", cycle, name, value, expected);
        end
        differs = 1'b1;
      end else begin
        if (idle_mismatched == 0) begin
          $display("LOCKSTEP IDLE DATA cycle %0d %s: %h, release 1.1 %h, %s low in both", cycle, name, value,
                   expected, valid_name);
        end
        idle_differs = 1'b1;
      end
    end
  endtask

  function automatic void summary();
    reported = 1'b1;
    if (mismatched == 0 && idle_mismatched == 0 && compared > 0) begin
      $display("LOCKSTEP PASS %0d cycles compared from cycle %0d", compared, FIRST_CYCLE);
    end else begin
      $display("LOCKSTEP FAIL %0d cycles compared from cycle %0d, %0d mismatched, %0d more only in idle data",
               compared, FIRST_CYCLE, mismatched, idle_mismatched);
    end
  endfunction

  always @(posedge clk) begin
    edges++;
  end

  // The release is judged at its ports alone, so its assertions are turned off once the bench has
  // turned them on at edge 4. Its no_live_overwrite reads the window store's state inside a
  // function, which the simulator takes after the edge and not as sampled.
  always @(negedge clk) begin
    if (edges == 4) begin
      $assertoff(0, u_release);
    end
  end

  // ports at the falling edge, counted to the cycle of the rising edge that samples them
  always @(negedge clk) begin
    differs = 1'b0;
    idle_differs = 1'b0;
    cycle = edges + 1;
    if (cycle >= FIRST_CYCLE) begin
      compare("cb_tready", cb_tready, release_cb_tready);
      compare("rf_tready", rf_tready, release_rf_tready);
      compare("rq_valid", rq_valid, release_rq_valid);
      compare("rq_data", rq_data, release_rq_data, rq_valid === 1'b0 && release_rq_valid === 1'b0, "rq_valid");
      compare("res_tvalid", res_tvalid, release_res_tvalid);
      compare("res_tdata", res_tdata, release_res_tdata, res_tvalid === 1'b0 && release_res_tvalid === 1'b0,
              "res_tvalid");
      compare("scan_out", scan_out, release_scan_out);
      compared++;
      if ((differs || idle_differs) && mismatched + idle_mismatched == 0) begin
        colobus_me_tb.record_error($sformatf("lockstep: outputs differ from release 1.1 in cycle %0d", cycle));
        $error("lockstep: outputs differ from release 1.1 in cycle %0d", cycle);
      end
      if (differs) begin
        mismatched++;
      end else if (idle_differs) begin
        idle_mismatched++;
      end
    end

    // The bench ends its run at the next rising edge and its verdict must stay the last line, so
    // the summary is printed here.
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
