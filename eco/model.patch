--- a/model/imc_model.py
+++ b/model/imc_model.py
@@ -152,6 +152,11 @@
     return offset >> 7, (offset >> 3) & 15, (offset >> 2) & 1
 
 
+def weight_refused(address):
+    lane, word, _ = decode_weight(address)
+    return address >= WEIGHT_BASE and (lane >= LANES or word >= WORDS)
+
+
 # Schedule in clk_s slots
 
 @dataclass
@@ -455,9 +460,9 @@
 
     def reg_write(self, addr, data):
         if addr >= WEIGHT_BASE:
-            lane, word, half = decode_weight(addr)
-            if word >= WORDS or lane >= LANES:
+            if weight_refused(addr):
                 return SLVERR
+            lane, word, half = decode_weight(addr)
             if self.master is None:
                 raise ScheduleError("weight write before the master is loaded")
             if (lane, word) in self.bad:
@@ -492,9 +497,9 @@
     def reg_read(self, addr):
         mask = 0xFFFFFFFF
         if addr >= WEIGHT_BASE:
+            if weight_refused(addr):
+                return 0, SLVERR, mask
             lane, word, half = decode_weight(addr)
-            if word >= WORDS or lane >= LANES:
-                return 0, SLVERR, 0
             data = half_data(self.master[lane], word, half)
             if (lane, word) in self.bad:
                 self.count_parity(1)
@@ -535,8 +540,11 @@
         if op.kind in ("write", "read", "figure", "commit", "load") and not op.blocking:
             start = slot
 
-            # Weight accesses and LOOP_DELAY writes wait for the pass's last master write
-            waits = access and (op.addr >= WEIGHT_BASE or (op.kind == "write" and op.addr == LOOP_DELAY))
+            # Weight accesses and LOOP_DELAY writes wait for the pass's last master write. A refused weight
+            # access, read or write, is answered at once, even during a pass.
+            refused = op.kind in ("write", "read") and weight_refused(op.addr)
+            waits = access and ((op.addr >= WEIGHT_BASE and not refused)
+                                or (op.kind == "write" and op.addr == LOOP_DELAY))
             if waits and self.passes_running(slot):
                 start = self.pass_end
                 if not op.cuttable:
@@ -580,7 +588,7 @@
                     op.alt = (op.expect - (1 << 16)) & 0xFFFFFFFF
                 op.mask &= ~1
                 self.open_reads.append(op)
-            elif op.addr >= WEIGHT_BASE and not op.blocking:
+            elif op.addr >= WEIGHT_BASE and not op.blocking and not weight_refused(op.addr):
                 self.open_reads.append(op)
         elif op.kind == "commit" and not op.blocking:
             if self.train_en or self.passes_running(slot) or self.active is None:
@@ -734,7 +742,7 @@
                 if any(op.slot - PASS_LENGTH <= update < op.deadline + tail for update in self.update_slots):
                     raise ScheduleError(f"slot {op.slot}: {op.kind} in traffic meets an update")
             if op.kind == "write":
-                if op.addr >= WEIGHT_BASE and not op.meet:
+                if op.addr >= WEIGHT_BASE and not op.meet and not weight_refused(op.addr):
                     if any(update in window for update in self.update_slots):
                         raise ScheduleError(f"slot {op.slot}: weight write meets an update")
                 if op.addr == CONTROL:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,8 +8,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from imc_model import (  # noqa: E402
-    CONTROL, LANES, LOOP_DELAY, OUT_BIAS, STATUS, WORDS, ImcModel, Op, Schedule, ScheduleError, beat_taps, forward,
-    lane_forward, pack_word, tanh_pwl, train)
+    AXI_MARGIN, CONTROL, LANES, LOOP_DELAY, OUT_BIAS, SLVERR, STATUS, TEST, WORDS, ImcModel, Op, Schedule,
+    ScheduleError, beat_taps, forward, lane_forward, pack_word, tanh_pwl, train, weight_address)
 
 
 def hand_lanes():
@@ -377,5 +377,91 @@
             ImcModel().run(schedule)
 
 
+# Refused addresses: lanes 12 to 15, and words 13 to 15 of a valid lane
+REFUSED = ((12, 0, 0), (15, 12, 1), (3, 13, 0), (11, 15, 1))
+
+
+class RefusedReads(unittest.TestCase):
+
+    def refused_read(self, slot, lane, word, half):
+        schedule = trained_schedule()
+        traffic(schedule, 25)
+        schedule.idle(40)
+        read = Op("read", slot, addr=weight_address(lane, word, half))
+        schedule.ops.append(read)
+        model = ImcModel()
+        model.run(schedule)
+        self.assertEqual(model.update_slots, [74])
+        return read
+
+    def test_refused_read_overlapping_an_update(self):
+        # The update in slot 74 falls inside the window of a read issued in slot 70
+        for lane, word, half in REFUSED:
+            with self.subTest(lane=lane, word=word, half=half):
+                read = self.refused_read(70, lane, word, half)
+                self.assertEqual((read.expect, read.mask, read.resp, read.alt), (0, 0xFFFFFFFF, SLVERR, None))
+                self.assertEqual((read.earliest, read.deadline), (0, 70 + AXI_MARGIN))
+
+    def test_refused_read_during_a_pass_is_answered_at_once(self):
+        for lane, word, half in REFUSED:
+            with self.subTest(lane=lane, word=word, half=half):
+                read = self.refused_read(76, lane, word, half)
+                self.assertEqual((read.earliest, read.deadline), (0, 76 + AXI_MARGIN))
+                self.assertEqual((read.expect, read.mask, read.resp, read.alt), (0, 0xFFFFFFFF, SLVERR, None))
+
+
+
+class RefusedWrites(unittest.TestCase):
+
+    def run_with_write(self, slot, lane, word, half):
+        schedule = trained_schedule()
+        traffic(schedule, 25)
+        schedule.idle(40)
+        write = Op("write", slot, addr=weight_address(lane, word, half), data=0x2A5A5A5A)
+        schedule.ops.append(write)
+        model = ImcModel()
+        model.run(schedule)
+        self.assertEqual(model.update_slots, [74])
+        return model, write
+
+    def master_without_write(self):
+        schedule = trained_schedule()
+        traffic(schedule, 25)
+        schedule.idle(40)
+        model = ImcModel()
+        model.run(schedule)
+        return model.master
+
+    def test_refused_write_overlapping_an_update(self):
+        # The update in slot 74 falls inside the window of a write issued in slot 70
+        master = self.master_without_write()
+        for lane, word, half in REFUSED:
+            with self.subTest(lane=lane, word=word, half=half):
+                model, write = self.run_with_write(70, lane, word, half)
+                self.assertEqual((write.resp, write.earliest, write.deadline), (SLVERR, 0, 70 + AXI_MARGIN))
+                self.assertEqual(model.master, master)
+
+    def test_refused_write_during_a_pass_is_answered_at_once(self):
+        master = self.master_without_write()
+        for lane, word, half in REFUSED:
+            with self.subTest(lane=lane, word=word, half=half):
+                model, write = self.run_with_write(76, lane, word, half)
+                self.assertEqual((write.resp, write.earliest, write.deadline), (SLVERR, 0, 76 + AXI_MARGIN))
+                self.assertEqual(model.master, master)
+
+    def test_refused_write_leaves_parity_inject_set(self):
+        for lane, word, half in REFUSED:
+            with self.subTest(lane=lane, word=word, half=half):
+                schedule = trained_schedule()
+                schedule.op("write", addr=TEST, data=1, blocking=True)
+                write = schedule.op("write", addr=weight_address(lane, word, half), data=0x2A5A5A5A, blocking=True)
+                test = schedule.op("read", addr=TEST, blocking=True)
+                schedule.idle(4)
+                model = ImcModel()
+                model.run(schedule)
+                self.assertEqual((write.resp, test.expect, model.bad), (SLVERR, 1, set()))
+                self.assertEqual(model.master, hand_lanes())
+
+
 if __name__ == "__main__":
     unittest.main(verbosity=2)
