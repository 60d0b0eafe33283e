module read_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             stall,
  input  logic             scan_en,
  input  logic             read,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_due,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       due;
  logic [1:0]       count;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic             deliver;
  logic             push;
  logic             pop;
  logic             data_clk;

  // a read is due two unstalled cycles after it was issued, however long the stall
  always_ff @(posedge clk) begin
    if (reset) begin
      due <= 2'b00;
    end else if (~stall) begin
      due <= {due[0], read};
    end
  end

  // data that arrive before they are due wait here, in order
  assign out_due = due[1];
  assign deliver = due[1] & ~stall;
  assign out_valid = due[1] & ((count != 2'd0) | in_valid);
  assign out_data = (count != 2'd0) ? head : in_data;
  assign pop = deliver & (count != 2'd0);
  assign push = in_valid & ~(deliver & (count == 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // a read lands whatever the stall, so the gate carries no stall term
  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | (count != 2'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (pop) begin
      if (count == 2'd2) begin
        head <= tail;
      end else if (push) begin
        head <= in_data;
      end
    end else if (push & (count == 2'd0)) begin
      head <= in_data;
    end
    if (push & ((count == 2'd2) | (~pop & (count == 2'd1)))) begin
      tail <= in_data;
    end
  end

  a_skid_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push & ~pop & (count == 2'd2)));
  a_skid_late: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(deliver & ~out_valid));

endmodule
