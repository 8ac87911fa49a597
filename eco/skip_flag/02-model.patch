diff -ruN a/model/regs.py b/model/regs.py
--- a/model/regs.py
+++ b/model/regs.py
@@ -20,7 +20,7 @@
 REGISTERS = (
     Register(0x00, "ID", "RO", 0x5031, 0xFFFF),
     Register(0x01, "CTRL", "RW", 0x0000, 0x003D),
-    Register(0x02, "STATUS", "RO/W1C", 0x0000, 0x1FFF),
+    Register(0x02, "STATUS", "RO/W1C", 0x0000, 0x3FFF),
     Register(0x03, "STEP", "RW", 0x0001, 0x7FFF),
     Register(0x04, "ADAPT", "RW", 0x0000, 0x01FF),
     Register(0x05, "SLICER", "RW", 0x0200, 0x0FFF),
@@ -70,6 +70,7 @@
     "busy_b": (12, 1),
 }
 STATUS_REFUSED = 1 << 10
+STATUS_SKIPPED = 1 << 13
 
 # SKIP FIELDS
 SKIP_THRESHOLD_MASK = 0x0FFF
@@ -130,6 +131,11 @@
             raise ValueError(f"{name} is not a hardware field")
         self.values[register.address] = value & register.mask
 
+    # A drop at the edge of a clearing write wins, and neither reset lets the flag set.
+    def phase_error_dropped(self):
+        if not self.in_datapath_reset:
+            self.values[BY_NAME["STATUS"].address] |= STATUS_SKIPPED
+
     def settings(self, pair_index):
         adapt = self["ADAPT"]
         fecho = self["FECHO_B" if pair_index else "FECHO_A"]
@@ -190,7 +196,12 @@
 
         return self.values[register.address] & register.mask
 
-    def write(self, address, data):
+    def write(self, address, data, dropped=False):
+        self._write(address, data)
+        if dropped:
+            self.phase_error_dropped()
+
+    def _write(self, address, data):
         register = BY_ADDRESS.get(address & ((1 << ADDRESS_BITS) - 1))
         if register is None:
             return
@@ -198,7 +209,7 @@
         name = register.name
 
         if name == "STATUS":
-            self.values[register.address] &= ~(data & STATUS_REFUSED)
+            self.values[register.address] &= ~(data & (STATUS_REFUSED | STATUS_SKIPPED))
             return
         if register.access == "RO":
             return
@@ -212,6 +223,7 @@
                 pair.reset()
             for freeze in self.freeze:
                 freeze.reset()
+            self.values[BY_NAME["STATUS"].address] &= ~STATUS_SKIPPED
 
         if name == "SKIP":
             for index, freeze in enumerate(self.freeze):
diff -ruN a/model/tests/test_regs.py b/model/tests/test_regs.py
--- a/model/tests/test_regs.py
+++ b/model/tests/test_regs.py
@@ -134,3 +134,73 @@
         freeze.update(True, True)
     registers.write(0x01, control)
     assert registers.read(0x19) == 0x0800
+
+
+# SKIP FLAG
+def test_drop_sets_status_bit_13():
+    registers = RegisterFile()
+    registers.set_status(state=7, link=1)
+    assert registers.read(0x02) == 0x0017
+    registers.phase_error_dropped()
+    assert registers.read(0x02) == 0x2017
+    assert registers.read(0x02) == 0x2017
+
+
+@pytest.mark.parametrize("data", [0x0000, 0x0400, 0xDFFF])
+def test_flag_kept_without_bit_13(data):
+    registers = RegisterFile()
+    registers.phase_error_dropped()
+    registers.write(0x02, data)
+    assert registers.read(0x02) & 0x2000
+
+
+def test_write_one_clears_flag_and_leaves_refused():
+    registers = RegisterFile()
+    registers.set_status(refused=1)
+    registers.phase_error_dropped()
+    registers.write(0x02, 0x2000)
+    assert registers.read(0x02) == 0x0400
+    registers.phase_error_dropped()
+    registers.write(0x02, 0x2400)
+    assert registers.read(0x02) == 0
+
+
+def test_drop_wins_over_clearing_write():
+    registers = RegisterFile()
+    registers.phase_error_dropped()
+    registers.write(0x02, 0x2000, dropped=True)
+    assert registers.read(0x02) == 0x2000
+    registers.write(0x02, 0x2000)
+    assert registers.read(0x02) == 0
+    registers.write(0x02, 0x0000, dropped=True)
+    assert registers.read(0x02) == 0x2000
+
+
+def test_datapath_reset_clears_and_holds_flag():
+    registers = RegisterFile()
+    registers.write(0x19, 0x0080)
+    registers.phase_error_dropped()
+    registers.write(0x01, 0x0021)
+    assert registers.read(0x02) & 0x2000 == 0
+    registers.phase_error_dropped()
+    registers.write(0x01, 0x0021, dropped=True)
+    assert registers.read(0x02) & 0x2000 == 0
+    registers.write(0x01, 0x0020)
+    assert registers.read(0x02) & 0x2000 == 0
+    assert registers.read(0x19) == 0x0080
+
+
+def test_pin_reset_clears_flag():
+    registers = RegisterFile()
+    registers.phase_error_dropped()
+    registers.reset()
+    assert registers.read(0x02) == 0
+
+
+@pytest.mark.parametrize("control", [0x0002, 0x0004, 0x0020])
+def test_flag_kept_through_training_writes(control):
+    registers = RegisterFile()
+    registers.phase_error_dropped()
+    registers.write(0x01, control)
+    registers.write(0x19, 0x3800)
+    assert registers.read(0x02) == 0x2000
diff -ruN a/model/tests/test_timing.py b/model/tests/test_timing.py
--- a/model/tests/test_timing.py
+++ b/model/tests/test_timing.py
@@ -251,3 +251,65 @@
     assert unpack_history_word(pair.read_history_word(0))["sample"] == 25 % 100 - 50
     first = [pair.read_history_word(address) for address in range(256)]
     assert first == [pair.read_history_word(address) for address in range(256)]
+
+
+# SKIP FLAG
+def test_drop_needs_the_loop_and_a_skip():
+    timing = TimingRecovery()
+    active = TimingSettings(4, 4, active=True, skip_threshold=128)
+    idle = TimingSettings(4, 4, active=False, skip_threshold=128)
+    assert not timing.step((-64, 1), (0, 0), active).dropped
+    assert not timing.step((-192, 1), (0, 0), idle).dropped
+    result = timing.step((-64, 1), (0, 0), active)
+    assert result.skipped and result.dropped
+    result = timing.step((-64, 1), (0, 0), active)
+    assert not result.skipped and not result.dropped
+
+
+def test_compare_boundary_sets_the_flag():
+    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
+    for error, dropped in ((-192, True), (-128, False), (-64, False), (128, False), (192, True)):
+        timing = TimingRecovery()
+        assert timing.step((error, 1), (0, 0), settings).dropped == dropped, error
+
+
+def test_reset_threshold_never_drops():
+    timing = TimingRecovery()
+    settings = TimingSettings(4, 4, active=True)
+    for error in (-2048, 2047, -2048, 0, 2047, -1):
+        assert not timing.step((error, 2), (0, 0), settings).dropped
+
+
+def test_symbol_without_a_valid_decision_never_drops():
+    timing = TimingRecovery()
+    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
+    result = timing.step((1000, 1), (0, 0), settings, valid=False)
+    assert not result.skipped and not result.dropped
+    assert not timing.step((0, 1), (0, 0), settings).dropped
+
+
+def test_invalid_symbol_keeps_the_compare_result():
+    timing = TimingRecovery()
+    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
+    timing.step((1000, 1), (0, 0), settings)
+    assert not timing.step((0, 1), (0, 0), settings, valid=False).dropped
+    assert timing.step((0, 1), (0, 0), settings).dropped
+    assert not timing.step((0, 1), (0, 0), settings).dropped
+
+
+def test_kept_result_drops_after_a_return_to_idle():
+    timing = TimingRecovery()
+    idle = TimingSettings(4, 4, active=False, skip_threshold=128)
+    active = TimingSettings(4, 4, active=True, skip_threshold=128)
+    assert not timing.step((1000, 1), (0, 0), idle).dropped
+    result = timing.step((0, 1), (0, 0), active)
+    assert result.dropped
+    assert timing.loop_filter.phase_sum == 0
+
+
+def test_datapath_reset_leaves_nothing_to_drop():
+    timing = TimingRecovery()
+    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
+    timing.step((1000, 1), (0, 0), settings)
+    timing.reset_datapath()
+    assert not timing.step((0, 1), (0, 0), settings).dropped
diff -ruN a/model/timing.py b/model/timing.py
--- a/model/timing.py
+++ b/model/timing.py
@@ -36,6 +36,7 @@
     control: int
     steer: int
     skipped: bool = False
+    dropped: bool = False       # sets STATUS bit 13
 
 
 def phase_error(previous_error, decision, slicer_scale):
@@ -160,16 +161,23 @@
         self.previous_over = False
         self.control = MID_SCALE
 
-    def step(self, pair_a, pair_b, settings):
+    def step(self, pair_a, pair_b, settings, valid=True):
         error, decision = pair_b if settings.pair_b else pair_a
         phase = phase_error(self.previous_error, decision,
                             settings.slicer_scale)
         over = over_threshold(error, settings.skip_threshold)
         skipped = over or self.previous_over
-        self.previous_error = error
-        self.previous_over = over
+
+        # the error register and the kept compare result move on with a valid decision only
+        if valid:
+            self.previous_error = error
+            self.previous_over = over
+        else:
+            phase = 0
+            skipped = False
 
         # a skipped symbol adds 0 and still counts in its block
         self.control = self.loop_filter.step(0 if skipped else phase, settings)
         steer = self.pdm.step(self.control)
-        return TimingResult(phase, self.control, steer, skipped)
+        dropped = settings.active and skipped
+        return TimingResult(phase, self.control, steer, skipped, dropped)
