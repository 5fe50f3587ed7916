diff -ruN a/rtl/ceq_lane.sv b/rtl/ceq_lane.sv
--- a/rtl/ceq_lane.sv
+++ b/rtl/ceq_lane.sv
@@ -43,6 +43,7 @@
     input  logic [31:0] app_din,
 
     input  logic        bist_en,
+    input  logic        bist_s_men,
     input  logic        bist_a_men,
     input  logic        bist_a_wen,
     input  logic        bist_a_ren,
@@ -431,7 +432,7 @@
         .din       (trk_din),
         .dout      (trk_dout),
         .bist_en   (bist_en),
-        .bist_men  (bist_a_men),
+        .bist_men  (bist_s_men),
         .bist_wen  (bist_a_wen),
         .bist_ren  (bist_a_ren),
         .bist_addr (bist_a_addr),
diff -ruN a/rtl/ceq_mbist.sv b/rtl/ceq_mbist.sv
--- a/rtl/ceq_mbist.sv
+++ b/rtl/ceq_mbist.sv
@@ -3,11 +3,13 @@
     input  logic        rst_n,
     input  logic        bist_mode,
     input  logic        bist_start,
+    input  logic        scan_en,
     output logic        bist_active,
     output logic        bist_exit,
     output logic        bist_done,
     output logic        bist_fail,
     output logic        bist_en,
+    output logic        bist_s_men,
     output logic        bist_a_men,
     output logic        bist_a_wen,
     output logic        bist_a_ren,
@@ -35,8 +37,8 @@
         LEAVE
     } state_t;
 
-    // march elements, the last through port B
-    localparam logic [2:0] LAST_ELEMENT = 3'd6;
+    // march elements, port-B writes and port-A reads up to element 5, port-A writes and port-B reads after
+    localparam logic [2:0] LAST_ELEMENT = 3'd7;
     localparam logic [8:0] LAST_ADDRESS = 9'd511;
     // the last compare sets its collar flag 3 cycles after the read, and the other 4 leave the lanes room to
     // register the flags on their way here
@@ -53,8 +55,7 @@
     logic        second;
     logic        two_ops;
     logic        descending;
-    logic        port_b;
-    logic        read_value;
+    logic        reverse;
     logic        write_value;
     logic        op_read;
     logic        op_write;
@@ -62,6 +63,7 @@
     logic        march_end;
 
     logic        command_data;
+    logic        b_data;
     logic [8:0]  command_address;
     logic        a_compare;
     logic        b_compare;
@@ -87,13 +89,14 @@
     end
 
     // element decode
-    assign two_ops = (element >= 3'd1) && (element <= 3'd4);
+    // Element 5 only reads, and holds the data at 1, so that a port-A read expects the complement of the data and
+    // a port-B read the data itself.
+    assign two_ops = (element != 3'd0) && (element != 3'd5);
     assign descending = (element == 3'd3) || (element == 3'd4);
-    assign port_b = (element == LAST_ELEMENT);
-    assign read_value = (element == 3'd2) || (element == 3'd4);
-    assign write_value = (element == 3'd1) || (element == 3'd3);
-    assign op_read = two_ops ? !second : (element != 3'd0);
-    assign op_write = two_ops ? second : (element == 3'd0);
+    assign reverse = (element == 3'd6) || (element == 3'd7);
+    assign write_value = (element == 3'd1) || (element == 3'd3) || (element == 3'd5) || (element == 3'd6);
+    assign op_read = two_ops ? (second == reverse) : (element == 3'd5);
+    assign op_write = two_ops ? (second != reverse) : (element == 3'd0);
     assign element_end = (descending ? (address == 9'd0) : (address == LAST_ADDRESS)) && (second || !two_ops);
     assign march_end = element_end && (element == LAST_ELEMENT);
 
@@ -208,6 +211,7 @@
     // macro commands
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            bist_s_men <= 1'b0;
             bist_a_men <= 1'b0;
             bist_a_wen <= 1'b0;
             bist_a_ren <= 1'b0;
@@ -216,21 +220,26 @@
             command_address <= 9'd0;
             command_data <= 1'b0;
         end else begin
-            bist_a_men <= (state == RUN) && !stop && !port_b;
+            bist_s_men <= (state == RUN) && !stop && !reverse;
+            bist_a_men <= (state == RUN) && !stop && (reverse ? op_write : op_read);
             bist_a_wen <= (state == RUN) && !stop && op_write;
-            bist_a_ren <= (state == RUN) && !stop && op_read && !port_b;
-            bist_b_men <= (state == RUN) && !stop && port_b;
-            bist_b_ren <= (state == RUN) && !stop && port_b;
+            bist_a_ren <= (state == RUN) && !stop && op_read && !reverse;
+            bist_b_men <= (state == RUN) && !stop && (reverse ? op_read : op_write);
+            bist_b_ren <= (state == RUN) && !stop && op_read && reverse;
             command_address <= address;
-            command_data <= op_read ? read_value : write_value;
+            command_data <= write_value;
         end
     end
 
     assign bist_a_addr = command_address;
     assign bist_b_addr = command_address;
     assign bist_a_din = {32{command_data}};
-    assign bist_b_wen = 1'b0;
-    assign bist_b_din = 32'd0;
+
+    // Every test write enable pin takes the one write command, because each macro's test enable selects the port
+    // that acts. Port B's test data is held low in scan shift, as its pins draw power on every toggle.
+    assign b_data = command_data && !scan_en;
+    assign bist_b_wen = bist_a_wen;
+    assign bist_b_din = {32{b_data}};
 
     // expected data, two cycles behind the read as at the wrapper's dout
     always_ff @(posedge clk or negedge rst_n) begin
@@ -244,7 +253,7 @@
         end else begin
             a_compare <= bist_a_ren;
             b_compare <= bist_b_ren;
-            expect_data <= command_data;
+            expect_data <= command_data ^ bist_a_ren;
             bist_a_cmp <= a_compare;
             bist_b_cmp <= b_compare;
             expect_bit <= expect_data;
diff -ruN a/rtl/gusty_ceq.sv b/rtl/gusty_ceq.sv
--- a/rtl/gusty_ceq.sv
+++ b/rtl/gusty_ceq.sv
@@ -69,6 +69,7 @@
     logic        bist_active;
     logic        bist_exit;
     logic        bist_en;
+    logic        bist_s_men;
     logic        bist_a_men;
     logic        bist_a_wen;
     logic        bist_a_ren;
@@ -103,11 +104,13 @@
         .rst_n       (core_rst_n),
         .bist_mode   (bist_mode_sync),
         .bist_start  (bist_start_sync),
+        .scan_en     (scan_en),
         .bist_active (bist_active),
         .bist_exit   (bist_exit),
         .bist_done   (bist_done),
         .bist_fail   (bist_fail),
         .bist_en     (bist_en),
+        .bist_s_men  (bist_s_men),
         .bist_a_men  (bist_a_men),
         .bist_a_wen  (bist_a_wen),
         .bist_a_ren  (bist_a_ren),
@@ -311,6 +314,7 @@
             .app_addr    (app_addr[9*k +: 9]),
             .app_din     (app_din[32*k +: 32]),
             .bist_en     (bist_en),
+            .bist_s_men  (bist_s_men),
             .bist_a_men  (bist_a_men),
             .bist_a_wen  (bist_a_wen),
             .bist_a_ren  (bist_a_ren),
