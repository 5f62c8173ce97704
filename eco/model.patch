--- a/model/lira_model.py
+++ b/model/lira_model.py
@@ -67,7 +67,7 @@
 COEF_BASE = 0x800
 COEF_END = 0xC00
 
-ID_VALUE = 0x4C524131
+ID_VALUE = 0x4C524132
 
 STAGED_MASKS = {
     BASELINE: 0xFF,
@@ -294,6 +294,8 @@
         self.commit_pending = 0
         self.commit_load = 0
         self.error = 0
+        self.drop_error = 0
+        self.clear_cycle = None
         self.sum_saturated = 0
         self.limit_sent = 0
         self.limit_seen = 0
@@ -402,7 +404,10 @@
 
         spaced = self.last_push is None or self.cycle - self.last_push >= WINDOW_CYCLES
         if not self.ready() or not spaced or self.closing:
-            self.dropped = (self.dropped + 1) & MASK32
+            # A drop in the cycle of a clear_counters write is not counted, but it sets the flag.
+            if self.clear_cycle != self.cycle:
+                self.dropped = (self.dropped + 1) & MASK32
+            self.drop_error = 1
             self.statistics["dropped"] += 1
             return
 
@@ -584,6 +589,7 @@
             if value & 2 and not self.closing:
                 self._start_closing()
             if value & 4:
+                self.clear_cycle = self.cycle
                 self.dropped = 0
                 self.clamped = 0
                 # The clear lands at the next edge, where a recorded limit beat sets the bit again.
@@ -591,6 +597,9 @@
         elif address == ERROR:
             if value & 1:
                 self.error = 0
+            # A write lands ahead of the push of its cycle, so a drop in that cycle sets the flag again.
+            if value & 2:
+                self.drop_error = 0
         elif address == PUSH_COUNT:
             self.push_count = value & 0xFFFF
         elif address in STAGED_MASKS:
@@ -615,7 +624,7 @@
             # The bit's value between a limit beat and its record depends on the exact cycle.
             return self.status(), 0x40 if self.limit_sent or self.limit_seen else 0
         if address == ERROR:
-            return self.error, 0
+            return self.error | self.drop_error << 1, 0
         if address == PUSH_COUNT:
             return self.push_count, 0
         if address == PUSHES:
--- a/model/script.py
+++ b/model/script.py
@@ -25,6 +25,8 @@
     "TEST_MODE": 0x14,
     "LAST_BEAT": 0x15,
     "PRELOAD": 0x16,
+    "WRITE_PHASE": 0x17,
+    "READ_LINKED": 0x18,
 }
 
 FULL = 0xFFFFFFFF
@@ -103,6 +105,15 @@
     def read_either(self, address, first, second, mask=FULL):
         self._add("READ_EITHER", address=address, mask=mask, expect=first, second=second)
 
+    def write_phase(self, address, value, paired):
+        """A non-blocking write that the bench posts at the reg_clk phase of the last unpaired one."""
+        self._add("WRITE_PHASE", arg=int(paired), address=address, value=value)
+
+    def read_linked(self, address, first, second, same, mask=FULL):
+        """A non-blocking read of one of two values. With same set, it must return the same one of
+        its two as the last read without same."""
+        self._add("READ_LINKED", arg=int(same), address=address, mask=mask, expect=first, second=second)
+
     def wait_reg(self):
         self._add("WAIT_REG")
 
@@ -184,6 +195,7 @@
         self.last_word = ZERO_WORD
         self.ready_mode = 0
         self.release = None
+        self.linked_choice = None
 
     # TIME
 
@@ -223,7 +235,7 @@
         saved = model.command
         model.command = index
         try:
-            if command.name in ("WRITE", "WRITE_NB"):
+            if command.name in ("WRITE", "WRITE_NB", "WRITE_PHASE"):
                 model.write(command.address, command.value)
                 return None
             value, undefined = model.read(command.address)
@@ -246,6 +258,9 @@
         return value
 
     def _check_read(self, index, command, value):
+        if command.name == "READ_LINKED":
+            self._check_linked(index, command, value)
+            return
         if command.name == "READ_EITHER":
             allowed = {command.expect & command.mask, command.second & command.mask}
             if value & command.mask not in allowed:
@@ -257,6 +272,18 @@
                                 f"the scenario intends {command.expect:#x}")
         self.outcome.reads[index] = value
 
+    def _check_linked(self, index, command, value):
+        choices = [command.expect & command.mask, command.second & command.mask]
+        if choices[0] == choices[1] or value & command.mask not in choices:
+            raise ScenarioError(f"command {index} reads {value:#x}, not one of its two values")
+        choice = choices.index(value & command.mask)
+        if not command.arg:
+            self.linked_choice = choice
+        elif choice != self.linked_choice:
+            raise ScenarioError(f"command {index} reads value {choice} of two, its linked read "
+                                f"value {self.linked_choice}")
+        self.outcome.either[index] = value
+
     # COMMANDS
 
     def run(self):
@@ -280,7 +307,7 @@
                 value = self._blocking(index, command)
                 if name != "WRITE":
                     self._check_read(index, command, value)
-            elif name in ("WRITE_NB", "READ_NB"):
+            elif name in ("WRITE_NB", "READ_NB", "WRITE_PHASE", "READ_LINKED"):
                 if self.outstanding is not None:
                     raise ScenarioError(f"command {index} starts a second outstanding access")
                 self.outstanding = Access(index, command, model.cycle + timing.access_land,
@@ -375,7 +402,7 @@
         while self.model.cycle < access.done or not access.landed:
             self.advance(1)
             waited = True
-        if access.command.name == "READ_NB":
+        if access.command.name in ("READ_NB", "READ_LINKED"):
             self._check_read(access.index, access.command, access.value)
         self.outstanding = None
         if waited:
@@ -479,12 +506,12 @@
     name = command.name
     if name == "DATA":
         return int.from_bytes(command.word, "little")
-    if name in ("WRITE", "WRITE_NB"):
+    if name in ("WRITE", "WRITE_NB", "WRITE_PHASE"):
         return (command.address & 0xFFF) << 64 | (command.value & FULL)
     if name in ("READ", "READ_NB"):
         expected = outcome.reads[index] & command.mask
         return (command.address & 0xFFF) << 64 | command.mask << 32 | expected
-    if name == "READ_EITHER":
+    if name in ("READ_EITHER", "READ_LINKED"):
         return ((command.address & 0xFFF) << 96 | command.mask << 64
                 | (command.second & command.mask) << 32 | (command.expect & command.mask))
     if name in ("READY_MODE", "MBIST", "PRELOAD"):
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -6,10 +6,10 @@
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
 
-from lira_model import (BEATS, COEF_BASE, CTRL, DROPPED, LANES, MASK32, PUSH_COUNT, PUSHES, SPECTRA,
-                        STATUS, STORED_TAPS, SUM_MAX, SUM_MIN, TAPS, LiraAcc, Timing, at_limit, beat_source,
-                        blend, centroid, filter_output, fit, measure_window, phase_track, saturating_add, tdiv,
-                        word_bins)
+from lira_model import (BEATS, COEF_BASE, CTRL, DROPPED, ERROR, ID, LANES, MASK32, PUSH_COUNT, PUSHES,
+                        SPECTRA, STATUS, STORED_TAPS, SUM_MAX, SUM_MIN, TAPS, LiraAcc, Timing, at_limit,
+                        beat_source, blend, centroid, filter_output, fit, measure_window, phase_track,
+                        saturating_add, tdiv, word_bins)
 
 CENTRE = TAPS // 2 - 1
 IDENTITY = [16384 if tap == CENTRE else 0 for tap in range(STORED_TAPS)]
@@ -260,6 +260,62 @@
     assert outcomes == [1, 1, 1, 0]
 
 
+def dropping_model():
+    """Enabled and closing with the drain held, so that every push is dropped."""
+    model = LiraAcc()
+    run_to_ready(model)
+    model.write(CTRL, 3)
+    model.tick(sum_ready=False)
+    return model
+
+
+def test_drop_flag():
+    model = dropping_model()
+    assert model.read(ID) == (0x4C524132, 0)
+    assert model.read(ERROR) == (0, 0)
+    model.tick(push=True, sum_ready=False)
+    assert model.read(ERROR) == (2, 0)
+    assert not model.read(STATUS)[0] & ~0x1F
+
+    # each bit is cleared only by its own bit
+    model.write(COEF_BASE, 0)
+    assert model.read(ERROR) == (3, 0)
+    model.write(ERROR, 1)
+    assert model.read(ERROR) == (2, 0)
+    model.write(CTRL, 5)
+    assert model.read(ERROR) == (2, 0)
+    model.write(ERROR, 2)
+    assert model.read(ERROR) == (0, 0)
+
+    # the core reset clears it
+    model.tick(push=True, sum_ready=False)
+    model.core_reset()
+    model.tick()
+    model.core_release()
+    assert model.read(ERROR) == (0, 0)
+
+
+def test_clears_meet_a_drop():
+    # A push dropped k cycles after the cycle in which a clear lands, k from -2 to 2
+    outcomes = []
+    for k in range(-2, 3):
+        for address, value in ((CTRL, 5), (ERROR, 2)):
+            model = dropping_model()
+            model.tick(push=True, sum_ready=False)
+            for cycle in range(-2, 3):
+                if cycle == 0:
+                    model.write(address, value)
+                model.tick(push=cycle == k, sum_ready=False)
+            outcomes.append((k, address, model.read(DROPPED)[0], model.read(ERROR)[0]))
+    assert outcomes == [
+        (-2, CTRL, 0, 2), (-2, ERROR, 2, 0),
+        (-1, CTRL, 0, 2), (-1, ERROR, 2, 0),
+        (0, CTRL, 0, 2), (0, ERROR, 2, 2),
+        (1, CTRL, 1, 2), (1, ERROR, 2, 2),
+        (2, CTRL, 1, 2), (2, ERROR, 2, 2),
+    ]
+
+
 def test_pushes_wrap_without_limit():
     # PUSH_COUNT = 0 from a counter started near its end: PUSHES wraps and nothing closes,
     # and a push count written during the spectrum waits for the next one
