diff -ruN a/model/tests/test_timing.py b/model/tests/test_timing.py
--- a/model/tests/test_timing.py
+++ b/model/tests/test_timing.py
@@ -145,6 +145,12 @@
 
 
 # SKIPPED SYMBOLS
+def locked_timing():
+    timing = TimingRecovery()
+    timing.lock.locked = True
+    return timing
+
+
 def test_threshold_compares_magnitude():
     assert over_threshold(-2048, 2047)
     assert not over_threshold(-2048, 2048)
@@ -164,7 +170,7 @@
 
 
 def test_skip_drops_both_phase_errors_of_an_impulse():
-    timing = TimingRecovery()
+    timing = locked_timing()
     settings = TimingSettings(4, 4, active=True, skip_threshold=256)
     errors = [10, 20, 900, 30, -40, 50]
     results = [timing.step((error, 1), (0, 0), settings) for error in errors]
@@ -175,7 +181,7 @@
 
 
 def test_skipped_symbols_count_in_the_block():
-    timing = TimingRecovery()
+    timing = locked_timing()
     settings = TimingSettings(4, 4, active=True, skip_threshold=100)
     for _ in range(15):
         timing.step((500, 1), (0, 0), settings)
@@ -188,14 +194,14 @@
 
 
 def test_skip_follows_the_selected_pair():
-    timing = TimingRecovery()
+    timing = locked_timing()
     settings = TimingSettings(0, 0, pair_b=True, active=True, skip_threshold=256)
     assert not timing.step((2000, 1), (100, 1), settings).skipped
     assert timing.step((0, 1), (-300, 1), settings).skipped
 
 
 def test_datapath_reset_clears_the_kept_flag():
-    timing = TimingRecovery()
+    timing = locked_timing()
     settings = TimingSettings(4, 4, active=True, skip_threshold=256)
     timing.step((1000, 1), (0, 0), settings)
     timing.reset_datapath()
@@ -255,7 +261,7 @@
 
 # SKIP FLAG
 def test_drop_needs_the_loop_and_a_skip():
-    timing = TimingRecovery()
+    timing = locked_timing()
     active = TimingSettings(4, 4, active=True, skip_threshold=128)
     idle = TimingSettings(4, 4, active=False, skip_threshold=128)
     assert not timing.step((-64, 1), (0, 0), active).dropped
@@ -269,19 +275,19 @@
 def test_compare_boundary_sets_the_flag():
     settings = TimingSettings(4, 4, active=True, skip_threshold=128)
     for error, dropped in ((-192, True), (-128, False), (-64, False), (128, False), (192, True)):
-        timing = TimingRecovery()
+        timing = locked_timing()
         assert timing.step((error, 1), (0, 0), settings).dropped == dropped, error
 
 
 def test_reset_threshold_never_drops():
-    timing = TimingRecovery()
+    timing = locked_timing()
     settings = TimingSettings(4, 4, active=True)
     for error in (-2048, 2047, -2048, 0, 2047, -1):
         assert not timing.step((error, 2), (0, 0), settings).dropped
 
 
 def test_symbol_without_a_valid_decision_never_drops():
-    timing = TimingRecovery()
+    timing = locked_timing()
     settings = TimingSettings(4, 4, active=True, skip_threshold=128)
     result = timing.step((1000, 1), (0, 0), settings, valid=False)
     assert not result.skipped and not result.dropped
@@ -289,7 +295,7 @@
 
 
 def test_invalid_symbol_keeps_the_compare_result():
-    timing = TimingRecovery()
+    timing = locked_timing()
     settings = TimingSettings(4, 4, active=True, skip_threshold=128)
     timing.step((1000, 1), (0, 0), settings)
     assert not timing.step((0, 1), (0, 0), settings, valid=False).dropped
@@ -297,19 +303,59 @@
     assert not timing.step((0, 1), (0, 0), settings).dropped
 
 
-def test_kept_result_drops_after_a_return_to_idle():
-    timing = TimingRecovery()
+def test_kept_result_after_a_return_to_idle_drops_nothing_before_lock():
+    # the restart of a return to idle clears the lock, so the kept result of the lost link
+    # cannot drop the first phase error of the next acquire
+    timing = locked_timing()
     idle = TimingSettings(4, 4, active=False, skip_threshold=128)
     active = TimingSettings(4, 4, active=True, skip_threshold=128)
     assert not timing.step((1000, 1), (0, 0), idle).dropped
+    timing.lock.reset()
     result = timing.step((0, 1), (0, 0), active)
-    assert result.dropped
-    assert timing.loop_filter.phase_sum == 0
+    assert not result.skipped and not result.dropped
+    assert timing.loop_filter.phase_sum == result.phase
 
 
 def test_datapath_reset_leaves_nothing_to_drop():
-    timing = TimingRecovery()
+    timing = locked_timing()
     settings = TimingSettings(4, 4, active=True, skip_threshold=128)
     timing.step((1000, 1), (0, 0), settings)
     timing.reset_datapath()
     assert not timing.step((0, 1), (0, 0), settings).dropped
+
+
+# LOCK GATE
+def test_no_drop_while_unlocked_at_any_threshold():
+    timing = TimingRecovery()
+    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
+    results = [timing.step((error, 1), (0, 0), settings) for error in (250, -260, 900, 240, -250)]
+    assert not any(result.skipped or result.dropped for result in results)
+    assert timing.loop_filter.phase_sum == sum(result.phase for result in results)
+
+
+def test_compare_runs_while_unlocked_and_its_kept_result_drops_once_locked():
+    timing = TimingRecovery()
+    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
+    assert not timing.step((900, 1), (0, 0), settings).dropped
+    result = timing.step((0, 1), (0, 0), settings, locked=True)
+    assert result.skipped and result.dropped
+    assert not timing.step((0, 1), (0, 0), settings, locked=True).dropped
+
+
+def test_gate_closes_in_the_symbol_in_which_the_lock_falls():
+    timing = locked_timing()
+    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
+    assert timing.step((900, 1), (0, 0), settings).dropped
+    result = timing.step((900, 1), (0, 0), settings, locked=False)
+    assert not result.skipped and not result.dropped
+
+
+def test_lock_follows_the_detector_by_default():
+    timing = TimingRecovery()
+    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
+    for _ in range(256):
+        timing.lock.step(0, 0, 0x400)
+    assert timing.lock.locked
+    assert timing.step((900, 1), (0, 0), settings).dropped
+    timing.reset_datapath()
+    assert not timing.step((900, 1), (0, 0), settings).dropped
diff -ruN a/model/timing.py b/model/timing.py
--- a/model/timing.py
+++ b/model/timing.py
@@ -161,12 +161,17 @@
         self.previous_over = False
         self.control = MID_SCALE
 
-    def step(self, pair_a, pair_b, settings, valid=True):
+    # locked is the lock as it stands after this symbol's lock update (STATUS bit 5 in the
+    # cycle of the compare); by default the model's own detector
+    def step(self, pair_a, pair_b, settings, valid=True, locked=None):
         error, decision = pair_b if settings.pair_b else pair_a
         phase = phase_error(self.previous_error, decision,
                             settings.slicer_scale)
         over = over_threshold(error, settings.skip_threshold)
-        skipped = over or self.previous_over
+        # the rule drops only while the timing is locked; the compare and its kept result
+        # run whatever the lock
+        locked = self.lock.locked if locked is None else locked
+        skipped = locked and (over or self.previous_over)
 
         # the error register and the kept compare result move on with a valid decision only
         if valid:
