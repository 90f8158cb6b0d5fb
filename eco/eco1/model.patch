--- a/model/pusch_model.py	2026-12-24 22:29:22.621741799 +0000
+++ b/model/pusch_model.py	2026-12-24 22:29:26.291388728 +0000
@@ -602,6 +602,8 @@
         self.finished = 0
         self.sets_refused = 0
         self.set_refused_flag = False
+        self.slots_discarded = 0
+        self.slot_discarded_flag = False
         self.trace = {}
         self._clear_bundle()
 
@@ -624,6 +626,7 @@
             self.drop_bundle()
             self.sets_refused += 1
             self.set_refused_flag = True
+            self.next_rep = 0
             return False
 
         # Fields are cut to their register widths, as the partition sees them,
@@ -673,13 +676,19 @@
                 "joined": r, "bundle": bundle[:nsc].copy(), "scale": self.scale[hop][:nsc].copy()}
 
     def process_slot(self, grid, rep=None):
+        """Repetition rep of the grant table's bundle, 0 being the swap slot.
+
+        A repetition with no bundle to continue, after the set's last one or
+        after a refused set, is discarded and counted.
+        """
         p = self.params
-        if p is None:
-            return None
         if rep is None:
             rep = self.next_rep
         self.next_rep = rep + 1
-        if rep >= p.reps:
+        if p is None or rep >= p.reps:
+            if rep > 0:
+                self.slots_discarded += 1
+                self.slot_discarded_flag = True
             return None
 
         slot = p.slot_number(rep)
@@ -756,14 +765,22 @@
         self.finished += 1
         return [int(v) for v in packet]
 
+    def write_status(self, value):
+        if value & 0x4:
+            self.set_refused_flag = False
+        if value & 0x8:
+            self.slot_discarded_flag = False
+
     def registers(self):
-        status = (int(self.set_refused_flag) << 2) | (int(self.settled) << 8)
+        status = ((int(self.set_refused_flag) << 2) | (int(self.slot_discarded_flag) << 3)
+                  | (int(self.settled) << 8))
         return {
             16: status,
             17: self.llr_dropped & 0xFFFF,
             18: (self.slope & 0xFFFF) | ((self.phase & 0xFFFF) << 16),
             19: (self.restarts & 0xFF) | ((self.finished & 0xFF) << 24),
             20: self.sets_refused & 0xFF,
+            21: self.slots_discarded & 0xFF,
         }
 
 
--- a/tests/test_model.py	2026-12-24 22:29:22.624667689 +0000
+++ b/tests/test_model.py	2026-12-24 22:29:31.088698780 +0000
@@ -401,8 +401,18 @@
     grids = [ch.make_slot(p, rep, GRID_PRBS, rng)[0] for rep in range(3)]
     assert carrier.process_slot(grids[0], 0) is None
     assert len(carrier.process_slot(grids[1], 1)) == p.packet_length
+    assert carrier.registers()[21] == 0
     assert carrier.process_slot(grids[2], 2) is None
     assert not carrier.store.any()
+    registers = carrier.registers()
+    assert registers[16] & 0x8 and registers[21] == 1
+
+    # the flag clears on its own bit, the count stays
+    carrier.write_status(0x7)
+    assert carrier.registers()[16] & 0x8
+    carrier.write_status(0x8)
+    registers = carrier.registers()
+    assert not registers[16] & 0x8 and registers[21] == 1
 
 
 # ----------------------------------------------------------------------------
@@ -456,9 +466,13 @@
     assert carrier.process_slot(grid, 0) is None
     registers = carrier.registers()
     assert registers[16] & 0x4 and registers[20] == 1 and registers[19] >> 24 == 0
+    assert not registers[16] & 0x8 and registers[21] == 0
+    assert carrier.process_slot(grid, 1) is None
+    assert carrier.registers()[21] == 1
     assert carrier.start_bundle(good)
     assert len(carrier.process_slot(grid, 0)) == good.packet_length
     assert carrier.registers()[20] == 1
+    assert carrier.registers()[21] == 1
 
 
 # ----------------------------------------------------------------------------
