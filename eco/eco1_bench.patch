diff --git a/design.json b/design.json
index 873da69..11388ec 100644
--- a/design.json
+++ b/design.json
@@ -42,9 +42,9 @@
       "+test=reset_ring",
       "+test=reset_both +seed=7",
       "+test=integration",
-      "+test=bist",
-      "+test=ring",
-      "+test=loop_gain"
+      "+test=ring,bist",
+      "+test=loop_gain",
+      "+test=hold"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/ceq_ref_pkg.sv b/tb/ceq_ref_pkg.sv
index e6009fe..cf05572 100644
--- a/tb/ceq_ref_pkg.sv
+++ b/tb/ceq_ref_pkg.sv
@@ -52,6 +52,14 @@ package ceq_ref_pkg;
     return c;
   endfunction
 
+  // the ring node resets LOOP with hold set, the core's copies reset without it
+  function automatic cfg_t cfg_ring_reset();
+    cfg_t c;
+    c = cfg_default();
+    c.hold = 1'b1;
+    return c;
+  endfunction
+
   // arithmetic
 
   function automatic longint rnd(longint v, int s);
diff --git a/tb/gusty_ceq_tb.sv b/tb/gusty_ceq_tb.sv
index f532736..f83e7dd 100644
--- a/tb/gusty_ceq_tb.sv
+++ b/tb/gusty_ceq_tb.sv
@@ -580,7 +580,7 @@ module gusty_ceq_tb;
   logic [7:0]  r_high = '0;
   logic [15:0] r_value = '0;
   bit          r_value_known = 1'b0;
-  logic [8:0]  reg_loop = 9'h002;
+  logic [8:0]  reg_loop = 9'h102;
   logic [15:0] reg_delay[PATHS];
   logic [15:0] ring_read_value = '0;
   longint      ring_cycle = 0;
@@ -595,7 +595,7 @@ module gusty_ceq_tb;
   endfunction
 
   function automatic void ring_defaults();
-    reg_loop = 9'h002;
+    reg_loop = 9'h102;
     foreach (reg_delay[p]) reg_delay[p] = '0;
   endfunction
 
@@ -604,7 +604,7 @@ module gusty_ceq_tb;
   endfunction
 
   function automatic logic [15:0] reg_read(logic [7:0] addr);
-    if (addr == 8'h00) return 16'hCE14;
+    if (addr == 8'h00) return 16'hCE24;
     if (addr == 8'h01) return {7'd0, reg_loop};
     if (addr >= 8'h10 && addr < 8'h10 + PATHS) return reg_delay[addr - 8'h10];
     return '0;
@@ -670,7 +670,7 @@ module gusty_ceq_tb;
 
   initial begin
     ring_defaults();
-    history_clear(cfg_default());
+    history_clear(cfg_ring_reset());
     forever begin
       ring_slot_t sl;
       @(negedge ring_clk);
@@ -778,8 +778,8 @@ module gusty_ceq_tb;
     ring_rst_level = 1'b1;
     ring_cycles(3);
     ring_checking = 1'b1;
-    ring_check(8'h00, 16'hCE14, "ID");
-    if (loop_value != 16'h0002) ring_write(8'h01, loop_value);
+    ring_check(8'h00, 16'hCE24, "ID");
+    if (loop_value != 16'h0102) ring_write(8'h01, loop_value);
     foreach (delays[p]) if (delays[p] != '0) ring_write(8'h10 + p, delays[p]);
     wait_cycle(cycle + 4);
     rst_level = 1'b1;
@@ -796,7 +796,7 @@ module gusty_ceq_tb;
     foreach (delays[p]) delays[p] = 16'(step * (p + 1) + 37 * p);
   endfunction
 
-  task automatic finish_run();
+  task automatic end_test();
     wait_cycle(cursor + 40);
     ring_cycles(8);
     check_status(6'h08, 6'h00, "end of run, queue_overflow");
@@ -813,6 +813,9 @@ module gusty_ceq_tb;
     $display("run %s: %0d beats out, %0d updates, %0d rephase jobs, %0d floors, %0d full sweeps checked, %0d frame errors, %0d noise errors, %0d forks, %0d candidate(s)",
              test_name, out_beats, cands[0].update_jobs, cands[0].rephase_jobs, cands[0].floors,
              cands[0].sweeps_checked, cands[0].frame_errors, cands[0].noise_errors, forks, cands.size());
+  endtask
+
+  task automatic finish_run();
     finished = 1;
     if (errors == 0) $display("BENCH PASS");
     else begin
@@ -1134,7 +1137,7 @@ module gusty_ceq_tb;
     ring_cycles(4);
     ring_rst_level = 1'b1;
     ring_gap(2);
-    ring_check(8'h01, 16'h0002, "reset_ring: LOOP right after the ring reset");
+    ring_check(8'h01, 16'h0102, "reset_ring: LOOP right after the ring reset");
     ring_check(8'h10, 16'h0000, "reset_ring: DELAY[0] right after the ring reset");
 
     // a packet under way at the release is ignored up to the next idle cycle
@@ -1146,7 +1149,7 @@ module gusty_ceq_tb;
     ring_send('{8'h40, 8'h01, 8'h00, 8'h07, 8'h40, 8'h01, 8'h00, 8'h07});
     ring_gap(1);
     ring_drain();
-    ring_check(8'h01, 16'h0002, "reset_ring: LOOP after a packet cut by the release");
+    ring_check(8'h01, 16'h0102, "reset_ring: LOOP after a packet cut by the release");
     wait_frame(9);
     ring_write(8'h01, 16'h0003);
     write_delays(delays);
@@ -1199,8 +1202,8 @@ module gusty_ceq_tb;
     ring_cycles(4);
     ring_rst_level = 1'b1;
     ring_gap(2);
-    ring_check(8'h00, 16'hCE14, "reset_both: ID right after the ring reset");
-    ring_check(8'h01, 16'h0002, "reset_both: LOOP after the ring reset");
+    ring_check(8'h00, 16'hCE24, "reset_both: ID right after the ring reset");
+    ring_check(8'h01, 16'h0102, "reset_both: LOOP after the ring reset");
     build_barrage(release_cycle + 490, release_cycle + 512 + INIT_SLACK + 30);
     frame_at.delete();
     o.gap_pct = 0;
@@ -1218,7 +1221,7 @@ module gusty_ceq_tb;
     ring_cycles(3);
     ring_rst_level = 1'b1;
     ring_gap(2);
-    ring_check(8'h00, 16'hCE14, "reset_both: ID after the second reset");
+    ring_check(8'h00, 16'hCE24, "reset_both: ID after the second reset");
     build_barrage(release_cycle + 490, release_cycle + 512 + INIT_SLACK + 30);
     frame_at.delete();
     build_mark(16, o);
@@ -1367,7 +1370,7 @@ module gusty_ceq_tb;
     ring_write(8'h02, 16'hFFFF);
     ring_check(8'h02, 16'h0000, "ring: COMMAND reads 0");
     ring_write(8'h00, 16'h1234);
-    ring_check(8'h00, 16'hCE14, "ring: ID is read-only");
+    ring_check(8'h00, 16'hCE24, "ring: ID is read-only");
     ring_write(8'h03, 16'hFFFF);
     check_status(6'h18, 6'h00, "ring: STATUS after a write to it");
 
@@ -1500,39 +1503,220 @@ module gusty_ceq_tb;
     run_until_built();
   endtask
 
+  function automatic int changed_entries(logic [31:0] older[LANES][512], logic [31:0] newer[LANES][512],
+                                         logic [7:0] phases);
+    int n;
+    n = 0;
+    for (int k = 0; k < LANES; k++)
+      for (int a = 0; a < BEATS; a++)
+        if (phases[phase_index(k, a)] && older[k][a] != newer[k][a]) n++;
+    return n;
+  endfunction
+
+  task automatic test_hold();
+    logic [15:0] delays[PATHS];
+    logic [31:0] start[LANES][512];
+    logic [31:0] earlier[LANES][512];
+    logic [31:0] settled[LANES][512];
+    logic [31:0] expected[96];
+    frame_t o;
+    int jobs;
+    int base;
+    int bad;
+    int fd;
+    int boundary;
+    source_kind = SOURCE_FULL;
+    for (int p = 0; p < PATHS; p++) cable[p] = polar(0.97, 30.0 * p + 7.0);
+    zero_delays(delays);
+
+    // both resets, LOOP left at its reset value
+    boot(16'h0102, delays);
+    ring_check(8'h01, 16'h0102, "hold: LOOP after both resets");
+    o = plain();
+    build_mark(24, o);
+    wait_frame(0);
+    snapshot(start);
+    run_until_built();
+    if (cands[0].update_jobs != 2 * LANES * BEATS)
+      fail($sformatf("hold: %0d held updates after both resets, expected %0d", cands[0].update_jobs, 2 * LANES * BEATS));
+    if (changed_entries(start, cands[0].tracked, 8'hFF) != 0)
+      fail($sformatf("hold: %0d tracked coefficients changed after both resets with LOOP.hold set",
+                     changed_entries(start, cands[0].tracked, 8'hFF)));
+
+    // core reset alone, the ring still at its reset value
+    rst_level = 1'b0;
+    wait_cycle(cycle + 4);
+    rst_level = 1'b1;
+    release_cycle = cycle + 1;
+    ring_check(8'h00, 16'hCE24, "hold: ID after a core reset");
+    ring_check(8'h01, 16'h0102, "hold: LOOP after a core reset");
+    frame_at.delete();
+    cursor = release_cycle + 512 + INIT_SLACK + 40;
+    noise_last = cursor - 20;
+    build_mark(24, o);
+
+    // from frame 24 the stimulus of the converge run, released at the boundary of frame 32
+    source_kind = SOURCE_XORSHIFT;
+    xorshift_state = 32'h2545_F491;
+    for (int p = 0; p < PATHS; p++) cable[p] = polar(0.5, 30.0 * p + 15.0);
+    o.lead = 0;
+    build_mark(96, o);
+
+    // turned by 60 degrees for the ring reset, so that every window before the boundary moves T
+    for (int p = 0; p < PATHS; p++) cable[p] = polar(0.5, 30.0 * p + 75.0);
+    build_mark(34, o);
+
+    wait_frame(0);
+    snapshot(start);
+    wait_frame(24, 20);
+    if (cands[0].update_jobs < 2 * LANES * BEATS)
+      fail($sformatf("hold: %0d held updates after a core reset, expected at least %0d", cands[0].update_jobs, 2 * LANES * BEATS));
+    if (changed_entries(start, cands[0].tracked, 8'hFF) != 0)
+      fail($sformatf("hold: %0d tracked coefficients changed after a core reset with LOOP.hold set",
+                     changed_entries(start, cands[0].tracked, 8'hFF)));
+
+    // release over the ring
+    base = frame_sums.size();
+    wait_frame(25);
+    ring_write(8'h01, 16'h0001);
+    wait_frame(120, 20);
+    fd = $fopen(EXPECTED_FILE, "r");
+    if (fd == 0) fail($sformatf("hold: %s cannot be read", EXPECTED_FILE));
+    else begin
+      $fclose(fd);
+      foreach (expected[i]) expected[i] = 'x;
+      $readmemh(EXPECTED_FILE, expected);
+      if (frame_sums.size() < base + 96) fail($sformatf("hold: %0d output frames after the release, expected 96", frame_sums.size() - base));
+      bad = 0;
+      for (int i = 0; i < 96 && base + i < frame_sums.size(); i++)
+        if ($isunknown(expected[i]) || frame_sums[base + i] !== expected[i]) begin
+          bad++;
+          if (bad <= 5)
+            fail($sformatf("hold: frame %0d after the release checksum 0x%08h, expected 0x%08h of converge frame %0d",
+                           24 + i, frame_sums[base + i], expected[i], i));
+        end
+      if (bad > 0) fail($sformatf("hold: %0d of 96 frame checksums after the release differ from converge", bad));
+    end
+
+    // ring reset alone in frame 133, taken at the boundary of frame 136 as a write would be
+    boundary = 136;
+    wait_frame(boundary - 7);
+    snapshot(earlier);
+    wait_frame(boundary - 3, 100);
+    @(negedge ring_clk);
+    ring_rst_level = 1'b0;
+    ring_cycles(4);
+    ring_rst_level = 1'b1;
+    ring_gap(2);
+    ring_check(8'h00, 16'hCE24, "hold: ID after a ring reset");
+    ring_check(8'h01, 16'h0102, "hold: LOOP after a ring reset");
+    wait_frame(boundary, 8);
+    snapshot(settled);
+    jobs = cands[0].update_jobs;
+    for (int p = 1; p < PHASES; p++)
+      if (changed_entries(earlier, settled, 8'(1 << p)) == 0)
+        fail($sformatf("hold: no coefficient of phase %0d moved in its window ending in frame %0d, before the boundary",
+                       p, boundary - 8 + p));
+    run_until_built();
+    if (cands[0].update_jobs - jobs < 2 * LANES * BEATS)
+      fail($sformatf("hold: %0d held updates after the ring reset, expected at least %0d", cands[0].update_jobs - jobs, 2 * LANES * BEATS));
+    if (changed_entries(settled, cands[0].tracked, 8'hFF) != 0)
+      fail($sformatf("hold: %0d tracked coefficients changed after the boundary of frame %0d that took the ring reset",
+                     changed_entries(settled, cands[0].tracked, 8'hFF), boundary));
+    $display("hold: %0d of %0d coefficients of phases 1 to 7 moved ahead of the boundary of frame %0d",
+             changed_entries(earlier, settled, 8'hFE), 7 * BEATS / 2, boundary);
+  endtask
+
+  // one watchdog period for each test of the list
+  int test_count = 0;
+
   initial begin
-    #2ms;
+    wait (test_count > 0);
+    repeat (test_count) #2ms;
     if (!finished) begin
-      fail("watchdog: run did not finish within 2 ms");
+      fail("watchdog: run did not finish within 2 ms per test");
       $display("BENCH FAIL: watchdog");
       $finish;
     end
   end
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    verbose = $test$plusargs("verbose");
+  function automatic void split_list(string text, output string names[$]);
+    int from;
+    names.delete();
+    from = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text.getc(i) == ",") begin
+        names.push_back(text.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
+
+  function automatic void start_test();
     rng = mix(32'h2545_F491 ^ seed);
     if (rng == 0) rng = 32'h1;
     noise_seed = mix(32'h1357_9BDF + seed);
     for (int p = 0; p < PATHS; p++) cable[p] = polar(0.5, 30.0 * p + 15.0);
-    $display("gusty_ceq_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
-      "workload":    test_workload();
-      "converge":    test_converge();
-      "delay":       test_delay();
-      "framing":     test_framing();
-      "noise":       test_noise();
-      "reset_core":  test_reset_core();
-      "reset_ring":  test_reset_ring();
-      "reset_both":  test_reset_both();
-      "integration": test_integration();
-      "bist":        test_bist();
-      "ring":        test_ring();
-      "loop_gain":   test_loop_gain();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+  endfunction
+
+  // Bench state back to its start values before the next test of a list. The design keeps running
+  // until the next boot resets it, so the output and ring trackers stay as they are.
+  function automatic void clear_bench();
+    ceq_model first;
+    first = new();
+    cands.delete();
+    cands.push_back(first);
+    plan.delete();
+    frame_at.delete();
+    latency_min = 1000;
+    latency_max = -1;
+    forks = 0;
+    bist_done_edge = -1;
+    out_beats = 0;
+    out_first = 0.0;
+    out_last = 0.0;
+    sum_frame = -1;
+    frame_sums.delete();
+    sum_now = '0;
+    source_kind = SOURCE_FULL;
+    xorshift_state = 32'h2545_F491;
+    source_frame = 0;
+    cursor = 0;
+    noise_last = -1;
+    history_clear(ring_cfg());
+  endfunction
+
+  initial begin
+    string test_list;
+    string names[$];
+    test_list = "workload";
+    void'($value$plusargs("test=%s", test_list));
+    void'($value$plusargs("seed=%d", seed));
+    verbose = $test$plusargs("verbose");
+    split_list(test_list, names);
+    test_count = names.size();
+    foreach (names[i]) begin
+      if (i > 0) clear_bench();
+      test_name = names[i];
+      start_test();
+      $display("gusty_ceq_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+      case (test_name)
+        "workload":    test_workload();
+        "converge":    test_converge();
+        "delay":       test_delay();
+        "framing":     test_framing();
+        "noise":       test_noise();
+        "reset_core":  test_reset_core();
+        "reset_ring":  test_reset_ring();
+        "reset_both":  test_reset_both();
+        "integration": test_integration();
+        "bist":        test_bist();
+        "ring":        test_ring();
+        "loop_gain":   test_loop_gain();
+        "hold":        test_hold();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      end_test();
+    end
     finish_run();
   end
 
