Bench changes of the memory test through both ports (14 x 512 operations, bist_done at the 7,178th edge).

gusty_ceq_tb, run test=ring,bist: the exact bist_done edge is 7,178 (was 5,642), the test must end within
7,200 cycles of bist_start (was 6,000, with a wait of 8,192) and not before 14 x 512 cycles (was 11 x 512),
because the test now has eight elements of 512 operations each. The run also resets the core in mid-test
with bist_mode held high, and checks that bist_done stays low until a new start, which then runs the whole
test. A controller state that missed its reset went on with the abandoned test and passed the other checks.
gusty_ceq_gate_tb, run test=bist: the same bist_done edge, and a failure when bist_done has not risen within
7,200 cycles. The abandoned test still stops 250 cycles before its end, now in the last element.
gusty_ceq_tb, run test=workload: prints full_rate_start_ns and full_rate_end_ns, the times of the first and
last output beat, as the window of the power analysis.
gusty_ceq_gate_tb, new run test=tail: frames start one cycle later, so hand-overs pass through the engine's
queue tail, which no other run of that bench loads.

diff -ruN a/tb/gusty_ceq_gate_tb.sv b/tb/gusty_ceq_gate_tb.sv
--- a/tb/gusty_ceq_gate_tb.sv
+++ b/tb/gusty_ceq_gate_tb.sv
@@ -10,7 +10,8 @@
   localparam int EV_BIST_OFF = 3;
 
   localparam int INIT_EDGES = 515;
-  localparam int BIST_EDGES = 5642;
+  localparam int BIST_EDGES = 7178;
+  localparam int BIST_BOUND = 7200;
   localparam int BIST_EXIT_SLACK = 150;
 
   // ports
@@ -1031,7 +1032,7 @@
     end
   endtask
 
-  // memory test right after traffic, traffic right after it, and a test abandoned in its port B pass
+  // memory test right after traffic, traffic right after it, and a test abandoned in its last element
   task automatic test_bist();
     logic [15:0] delays[PATHS];
     longint fell;
@@ -1051,8 +1052,9 @@
       bist_start_level = 1'b0;
       if (i == 1) wait_cycle(cycle + BIST_EDGES - 250);
       else begin
-        while (bist_done !== 1'b1 && cycle < start_edge + 8200) @(posedge clk);
+        while (bist_done !== 1'b1 && cycle < start_edge + BIST_BOUND) @(posedge clk);
         wait_cycle(cycle + 2);
+        if (done_edge < 0) fail($sformatf("bist: no bist_done within %0d cycles of bist_start", BIST_BOUND));
         if (done_edge - start_edge != BIST_EDGES)
           fail($sformatf("bist: bist_done set by edge %0d after the first edge that sampled bist_start, expected %0d",
                          done_edge - start_edge, BIST_EDGES));
@@ -1065,7 +1067,7 @@
       build_barrage(fell + 505, fell + 512 + BIST_EXIT_SLACK + 5);
       build_frames(i == 2 ? 26 : 20, plain());
       wait_cycle(fell + 20);
-      if (done_edge >= 0 && i == 1) fail("bist: bist_done set by a test abandoned in its port B pass");
+      if (done_edge >= 0 && i == 1) fail("bist: bist_done set by a test abandoned in its last element");
       if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist: bist_done or bist_fail still set after bist_mode fell");
       if (i == 0) begin
         wait_frame(2);
@@ -1074,6 +1076,19 @@
     end
   endtask
 
+  // Frames at full rate one cycle later than the other runs, so that every hand-over finds an entry waiting
+  // in the engine's queue and passes through its tail register, which no other run loads.
+  task automatic test_tail();
+    logic [15:0] delays[PATHS];
+    cable_spin = 4.0;
+    ramp_delays(131, delays);
+    boot(16'h0001, delays);
+    cursor++;
+    build_frames(24, plain());
+    wait_frame(23);
+    if (cands[0].sweeps_checked < 1) fail("tail: no sweep updated every entry exactly once");
+  endtask
+
   // ring registers alone, with no samples
   task automatic test_ring_regs();
     logic [15:0] delays[PATHS];
@@ -1182,6 +1197,7 @@
       "reset_ring": test_reset_ring();
       "bist":       test_bist();
       "ring_regs":  test_ring_regs();
+      "tail":       test_tail();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     end_test();
diff -ruN a/tb/gusty_ceq_tb.sv b/tb/gusty_ceq_tb.sv
--- a/tb/gusty_ceq_tb.sv
+++ b/tb/gusty_ceq_tb.sv
@@ -15,7 +15,9 @@
 
   localparam int INIT_SLACK = 150;
   localparam int INIT_EDGES = 515;
-  localparam int BIST_EDGES = 5642;
+  localparam int BIST_EDGES = 7178;
+  localparam int BIST_OPERATIONS = 14 * 512;
+  localparam int BIST_BOUND = 7200;
   localparam string EXPECTED_FILE = "tests/cases/converge_expected.hex";
 
   // ports
@@ -889,6 +891,8 @@
     if (out_beats != 32 * BEATS) fail($sformatf("workload: %0d output beats, expected %0d", out_beats, 32 * BEATS));
     rate = 4.0 * real'(out_beats) / ((out_last - out_first) + period_ns) * 1000.0;
     $display("FIGURE throughput_msps %0.2f", rate);
+    $display("FIGURE full_rate_start_ns %0.3f", out_first);
+    $display("FIGURE full_rate_end_ns %0.3f", out_last);
     refresh = 0;
     foreach (cands[0].refresh_values[i])
       if (cands[0].refresh_values[i] > refresh) refresh = cands[0].refresh_values[i];
@@ -1297,12 +1301,14 @@
     bist_start_level = 1'b1;
     wait_cycle(cycle + 4);
     bist_start_level = 1'b0;
-    // a second start during the test is ignored, so the test still ends within 6,000 cycles of the first
-    while (bist_done !== 1'b1 && cycle < started + 8192 + 8) @(posedge clk);
-    if (bist_done !== 1'b1) fail("bist: no bist_done within 8192 cycles");
+    // A second start during the test is ignored, so the test still ends within the bound of the first. The wait
+    // goes on past the bound, so that a restarted test is told from a hung one.
+    while (bist_done !== 1'b1 && cycle < started + 2 * BIST_BOUND) @(posedge clk);
+    if (bist_done !== 1'b1) fail($sformatf("bist: no bist_done within %0d cycles", 2 * BIST_BOUND));
     else $display("bist: done %0d cycles after bist_start", cycle - started);
-    if (cycle > started + 6000) fail("bist: the test took over 6000 cycles, so the second bist_start restarted it");
-    if (cycle < started + 11 * 512) fail("bist: the test ended too early, so it started before bist_start rose");
+    if (bist_done === 1'b1 && cycle > started + BIST_BOUND)
+      fail($sformatf("bist: the test took over %0d cycles, so the second bist_start restarted it", BIST_BOUND));
+    if (cycle < started + BIST_OPERATIONS) fail("bist: the test ended too early, so it started before bist_start rose");
     if (bist_fail !== 1'b0) fail("bist: bist_fail set on fault-free macros");
 
     // exact test length
@@ -1346,6 +1352,40 @@
       build_mark(4, o);
       run_until_built();
     end
+
+    // a core reset abandons the test with bist_mode held high, and only a new start runs it again
+    bist_mode_level = 1'b1;
+    wait_cycle(cycle + 20);
+    bist_start_level = 1'b1;
+    started = cycle + 1;
+    wait_cycle(cycle + 4);
+    bist_start_level = 1'b0;
+    wait_cycle(started + 3000);
+    bist_done_edge = -1;
+    rst_level = 1'b0;
+    wait_cycle(cycle + 4);
+    rst_level = 1'b1;
+    release_cycle = cycle + 1;
+    wait_cycle(release_cycle + BIST_BOUND);
+    if (bist_done_edge >= 0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
+      fail("bist: bist_done or bist_fail set after a core reset in mid-test, with no new bist_start");
+    bist_start_level = 1'b1;
+    started = cycle + 1;
+    wait_cycle(cycle + 4);
+    bist_start_level = 1'b0;
+    while (bist_done !== 1'b1 && cycle < started + BIST_BOUND) @(posedge clk);
+    wait_cycle(cycle + 2);
+    if (bist_done_edge - started != BIST_EDGES || bist_fail !== 1'b0)
+      fail($sformatf("bist: test after a core reset ended at edge %0d with bist_fail %b, expected edge %0d and 0",
+                     bist_done_edge - started, bist_fail, BIST_EDGES));
+    bist_mode_level = 1'b0;
+    fell = cycle + 1;
+    wait_cycle(fell + 8);
+    cursor = cycle + 20;
+    build_barrage(fell + 490, fell + 512 + INIT_SLACK + 10);
+    frame_at.delete();
+    build_mark(4, o);
+    run_until_built();
   endtask
 
   task automatic test_ring();
