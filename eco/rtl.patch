--- a/rtl/decision.sv
+++ b/rtl/decision.sv
@@ -29,6 +29,11 @@
     end
   end
 
+  // all three references excluded
+  logic excluded;
+
+  assign excluded = (winner_cost[0] == 18'h3FFFF) & (winner_cost[1] == 18'h3FFFF) & (winner_cost[2] == 18'h3FFFF);
+
   assign take = winner_valid & ~stall;
   assign result_push = pending & ~stall;
   assign result_due = (pending & stall) | take;
@@ -45,7 +50,11 @@
 
   always_ff @(posedge clk) begin
     if (take) begin
-      result_data <= {2'b00, winner_cost[choice], winner_mv_y[choice], winner_mv_x[choice], choice, block_y[winner_parity], block_x[winner_parity]};
+      if (excluded) begin
+        result_data <= {20'hFFFFF, 13'd0, 13'd0, 2'd3, block_y[winner_parity], block_x[winner_parity]};
+      end else begin
+        result_data <= {2'b00, winner_cost[choice], winner_mv_y[choice], winner_mv_x[choice], choice, block_y[winner_parity], block_x[winner_parity]};
+      end
     end
   end
 
--- a/rtl/fine_select.sv
+++ b/rtl/fine_select.sv
@@ -175,6 +175,11 @@
   logic [23:0] magnitude5;
   logic        in_range5;
   logic [9:0]  raster5;
+  logic        excluded4;
+
+  // A penalty of 0xFFFF excludes the reference. Its candidates then cost 0x3FFFF, which no real
+  // cost reaches (at most 245,500), so the decision can tell an excluded winner by its cost.
+  assign excluded4 = &penalty4;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -185,7 +190,7 @@
     first5 <= first4;
     last5 <= last4;
     parity5 <= parity4;
-    cost5 <= 18'(sad4) + 18'(rate4) + 18'(penalty4);
+    cost5 <= (18'(sad4) + 18'(rate4) + 18'(penalty4)) | {18{excluded4}};
     magnitude5 <= magnitude4;
     in_range5 <= in_range4;
     raster5 <= raster4;
