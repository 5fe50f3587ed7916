diff --git a/model/ceq_model.py b/model/ceq_model.py
index 63d62e8..5995163 100644
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -10,6 +10,7 @@ ONE = 0x4000
 LATENCY = 7
 EITHER_CYCLES = 96
 NOISE_DEPTH = 8
+VERSION = 2
 
 UPDATE = "update"
 REPHASE = "rephase"
@@ -113,6 +114,10 @@ class Config:
         return Config(self.mu, self.m, self.hold, tuple(delays))
 
 
+# the ring node resets LOOP to 0x0102, so the loop is held until a write clears the hold
+RING_RESET = Config(hold=True)
+
+
 @dataclass
 class Status:
     frame_error: bool = False
@@ -134,11 +139,12 @@ class CeqModel:
         if lanes not in (3, 4):
             raise ValueError("lanes must be 3 or 4")
         self.lanes = lanes
+        self.identity = 0xCE00 | VERSION << 4 | lanes
         self.sweep = 8 if lanes == 4 else 6
         self.target = self.sweep * 256
         self.frame_modulus = self.sweep << 13
         self.slots = [self._slots(beat) for beat in range(FRAME_BEATS)]
-        self.ring_copy = config or Config()
+        self.ring_copy = config or RING_RESET
         self.status = Status()
         self.jobs = []
         self.reset()
@@ -173,7 +179,7 @@ class CeqModel:
         self.ring_copy = config
 
     def ring_reset(self):
-        self.ring_copy = Config()
+        self.ring_copy = RING_RESET
 
     def clear_status(self):
         self.status.frame_error = False
diff --git a/model/test_ceq_model.py b/model/test_ceq_model.py
index c55f0e7..8c31928 100644
--- a/model/test_ceq_model.py
+++ b/model/test_ceq_model.py
@@ -6,7 +6,7 @@ from collections import Counter
 import pytest
 
 from ceq_model import (
-    FRAME_BEATS, ONE, PATHS, REPHASE, SINE, UPDATE, CeqModel, Config, ModelError,
+    FRAME_BEATS, ONE, PATHS, REPHASE, RING_RESET, SINE, UPDATE, CeqModel, Config, ModelError,
     checksum_words, correlate, cos_sin, lane_product, residual_phase, round_shift, saturate,
 )
 from gen_converge import OUTPUT, checksums
@@ -598,3 +598,71 @@ def test_three_lanes_converge():
     for path in range(PATHS):
         correlation = mean_correlation([job for job in last if job.path == path])
         assert abs(degrees(correlation)) < 5
+
+
+# loop held from reset
+
+def test_identity_and_loop_reset_value():
+    assert CeqModel().identity == 0xCE24
+    assert CeqModel(lanes=3).identity == 0xCE23
+    assert RING_RESET == Config.from_registers(0x0102, [0] * PATHS)
+
+
+@pytest.fixture(scope="module")
+def held():
+    model = CeqModel()
+    driver = Driver(model)
+    case = ConvergeCase()
+    run(driver, case, 24)
+    return model, driver, case
+
+
+def unchanged_since_initialization(model):
+    return all(t == (ONE, 0) for lane in model.tracked for t in lane)
+
+
+def test_both_resets_hold_the_loop(held):
+    model, _, _ = held
+    assert len(updates(model, 8, 23)) == 2 * 1536
+    assert unchanged_since_initialization(model)
+    assert model.config.hold
+
+
+def test_core_reset_alone_keeps_the_hold_of_the_ring(held):
+    model, driver, case = reset_in_traffic(held, CeqModel)
+    run(driver, case, 24)
+    assert len(updates(model, 8, 23)) == 2 * 1536
+    assert unchanged_since_initialization(model)
+    assert model.config.hold
+
+
+def test_release_after_hold_converges_as_from_reset():
+    model = CeqModel()
+    driver = Driver(model)
+    run(driver, ConvergeCase(), 16)
+
+    # frame 16 is a boundary that keeps the hold, and the write is applied at frame 24
+    case = ConvergeCase()
+    driver.run_frame(case.frame())
+    model.write_config(Config(mu=1, m=0))
+    run(driver, case, CONVERGE_FRAMES - 1)
+    expected = [int(line, 16) for line in OUTPUT.read_text().splitlines()[1:]]
+    assert driver.checksums[16:] == expected
+
+
+def test_ring_reset_holds_from_the_next_boundary(converged):
+    model, driver, case = continue_from(converged)
+    turned = [math.radians(30 * path + 75) for path in range(PATHS)]
+    case.cables = [(math.floor(8192 * math.cos(a) + 0.5), math.floor(8192 * math.sin(a) + 0.5)) for a in turned]
+    run(driver, case, 8 + 3)
+
+    # a ring reset after frame 106 acts as a write, so the windows ending in frames 107 to 111 still update
+    model.ring_reset()
+    run(driver, case, 5)
+    settled = copy.deepcopy(model.tracked)
+    run(driver, case, 16)
+    for frame in range(104, 112):
+        assert any(job.new != job.old for job in updates(model, frame, frame)), frame
+    assert model.config == RING_RESET
+    assert len(updates(model, 112, 127)) == 2 * 1536
+    assert model.tracked == settled
