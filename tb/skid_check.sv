`timescale 1ns/1ps

// every row that a read skid delivers is the oldest row landed and not yet delivered
module skid_check #(
  parameter int WIDTH = 128
) (
  input logic             clock,
  input logic             reset,
  input logic             in_valid,
  input logic [WIDTH-1:0] in_data,
  input logic             deliver,
  input logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] landed[$];
  int               delivered = 0;

  final begin
    $display("skid check %m: %0d rows delivered in order", delivered);
  end

  always @(posedge clock) begin
    if (reset !== 1'b0) begin
      landed.delete();
    end else begin
      if (in_valid === 1'b1) begin
        landed.push_back(in_data);
      end
      if (deliver === 1'b1) begin
        if (landed.size() == 0) begin
          colobus_me_tb.record_error($sformatf("%m: row delivered with none landed"));
        end else begin
          if (out_data !== landed[0]) begin
            colobus_me_tb.record_error($sformatf("%m: row %0d delivered as %h, landed as %h", delivered, out_data,
                                                 landed[0]));
          end
          void'(landed.pop_front());
          delivered++;
        end
      end
    end
  end

endmodule

bind read_skid skid_check #(.WIDTH(WIDTH)) u_skid_check (
  .clock    (clk),
  .reset    (reset),
  .in_valid (in_valid),
  .in_data  (in_data),
  .deliver  (deliver),
  .out_data (out_data)
);
