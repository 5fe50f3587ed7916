--- a/rtl/ceq_ring_node.sv
+++ b/rtl/ceq_ring_node.sv
@@ -23,7 +23,7 @@
     localparam logic [7:0] ADDR_COMMAND = 8'h02;
     localparam logic [7:0] ADDR_STATUS = 8'h03;
     localparam logic [7:0] ADDR_DELAY = 8'h10;
-    localparam logic [15:0] ID_VALUE = {8'hCE, 4'h1, 4'(LANES)};
+    localparam logic [15:0] ID_VALUE = {8'hCE, 4'h2, 4'(LANES)};
     localparam logic [3:0] M_LIMIT = 4'd13;
 
     logic        valid_last;
@@ -145,7 +145,7 @@
         if (!ring_rst_n) begin
             loop_mu <= 4'd2;
             loop_m <= 4'd0;
-            loop_hold <= 1'b0;
+            loop_hold <= 1'b1;
             clear_toggle <= 1'b0;
         end else if (write_strobe) begin
             if (address == ADDR_LOOP) begin
