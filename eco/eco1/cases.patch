--- a/tests/cases/gen_cases.py	2026-12-24 23:31:16.797329787 +0000
+++ b/tests/cases/gen_cases.py	2026-12-24 23:31:20.335886774 +0000
@@ -28,7 +28,7 @@
 ACTIVE = 0x000C
 
 ID_VALUE = 0x5055_0001
-PARTITION_ID_VALUE = 0x5043_0001
+PARTITION_ID_VALUE = 0x5043_0002
 
 REG_ID = 0
 REG_GRANT = 1
@@ -45,6 +45,7 @@
 REG_LLR_DROPPED = 17
 REG_TRACKER = 18
 REG_COUNTS = 19
+REG_DISCARDED_SLOTS = 21
 
 # writable fields of partition registers 1 to 10
 FIELD_MASKS = {
@@ -64,6 +65,7 @@
 
 STATUS_REFUSED = 1 << 0
 STATUS_DROPPED = 1 << 1
+STATUS_DISCARDED = 1 << 3
 STATUS_SETTLED = 1 << 8
 STATUS_BUSY = 3 << 9
 STATUS_SET1_BUSY = 1 << 10
@@ -115,6 +117,7 @@
 OP_WAIT_DONE = 0x13
 OP_ORDER = 0x14
 OP_DROP_CHECK = 0x15
+OP_COUNT = 0x16
 
 CMD_MAGIC = 0x5055_5343
 
@@ -189,6 +192,9 @@
     def read(self, addr, value, mask=0xFFFF_FFFF, resp=OKAY):
         self.command(OP_READ, addr | (resp << 16), value, mask)
 
+    def count_figure(self, addr, value, mask=0xFF):
+        self.command(OP_COUNT, addr, value, mask)
+
     def poll(self, addr, value, mask=0xFFFF_FFFF):
         self.command(OP_POLL, addr, value, mask)
 
@@ -458,7 +464,8 @@
 def check_idle_flags(run, carriers, finished, restarts=None):
     run.read(OVERRUN, 0)
     for k in carriers:
-        run.read(reg(k, REG_STATUS), 0, STATUS_REFUSED | STATUS_DROPPED)
+        run.read(reg(k, REG_STATUS), 0, STATUS_REFUSED | STATUS_DROPPED | STATUS_DISCARDED)
+        run.read(reg(k, REG_DISCARDED_SLOTS), 0)
         value = counts_word(0, 0, 0, finished[k])
         mask = 0xFFFF_FF00 if restarts is None else 0xFFFF_FFFF
         if restarts is not None:
@@ -1139,6 +1146,11 @@
         run.wait_beat(k, refused_markers[k][1] + 20)
     run.read(ACTIVE, 0)
 
+    # the refused bundle's later slots find no bundle and are discarded
+    for k in refusing:
+        run.read(reg(k, REG_STATUS), STATUS_DISCARDED, STATUS_DISCARDED)
+        run.read(reg(k, REG_DISCARDED_SLOTS), refused[k].reps - 1)
+
     run.ready(READY_HIGH)
     for k in refusing:
         run.wait_packets(k, 2)
@@ -1294,7 +1306,7 @@
 REG_REFUSED_SETS = 20
 STATUS_SET_REFUSED = 1 << 2
 STATUS_SET0_BUSY = 1 << 9
-STATUS_FLAGS = STATUS_REFUSED | STATUS_DROPPED | STATUS_SET_REFUSED
+STATUS_FLAGS = STATUS_REFUSED | STATUS_DROPPED | STATUS_SET_REFUSED | STATUS_DISCARDED
 
 
 def mark_beat(run, k, record):
@@ -1340,6 +1352,7 @@
     run.read(reg(k, REG_COUNTS), counts_word(0, 0, 1, 2), 0xFFFF_FF00)
     run.write(reg(k, REG_STATUS), STATUS_DROPPED)
     run.read(reg(k, REG_STATUS), 0, STATUS_FLAGS)
+    run.read(reg(k, REG_DISCARDED_SLOTS), 0)
 
     # The packet follows the partition's single repetition before the
     # table's two extra slots arrive, which are then discarded.
@@ -1348,16 +1361,36 @@
                    rnti=0x3F22)
     following = grant(mcs=4, nprb=1, carrier=k, dmrs=(2, 6, 7, 11), zc=12, rnti=0x3F33)
     with_table_count(run, k, longer, 3)
-    run_bundle(run, k, longer, 1)
-    extra = [run.slot(k, make_grid(run, longer, rep, 1), hold=(rep == 1)) for rep in (1, 2)]
+    longer_bundle, _ = run_bundle(run, k, longer, 1)
+    extra_grids = [make_grid(run, longer, rep, 1) for rep in (1, 2)]
+    extra = [run.slot(k, grid, hold=True) for grid in extra_grids]
     run_bundle(run, k, following, 1)
+    partition = longer_bundle.carrier
     run.go([k])
     run.wait_packets(k, run.expected[k] - 1)
     run.read(ACTIVE, 1 << k, 1 << k)
+    discards(run, k, partition, STATUS_FLAGS)
+
+    # flag and count after the first extra slot, and the W1C bit
     run.go([k])
+    longer_bundle.slot(extra_grids[0])
+    run.wait_beat(k, extra[0] + slot_records(1))
+    run.wait_clk(400)
+    discards(run, k, partition)
+    for value in (0, STATUS_REFUSED | STATUS_DROPPED | STATUS_SET_REFUSED):
+        run.write(reg(k, REG_STATUS), value)
+        partition.write_status(value)
+        discards(run, k, partition)
+    run.write(reg(k, REG_DISCARDED_SLOTS), 0xFF)
+    run.write(reg(k, REG_STATUS), STATUS_DISCARDED)
+    partition.write_status(STATUS_DISCARDED)
+    discards(run, k, partition)
+
+    run.go([k])
+    longer_bundle.slot(extra_grids[1])
     run.wait_beat(k, extra[1] + slot_records(1))
     run.wait_clk(400)
-    run.read(reg(k, REG_STATUS), 0, STATUS_FLAGS | STATUS_BUSY)
+    discards(run, k, partition)
     run.read(reg(k, REG_COUNTS), counts_word(0, 0, 1, 3), 0xFFFF_FF00)
     program(run, k, following)
     run.go([k])
@@ -1365,6 +1398,18 @@
     run.read(reg(k, REG_COUNTS), counts_word(0, 0, 1, 4), 0xFFFF_FF00)
     run.read(COMMIT, 0, 1 << k)
 
+    # the flag, left set, and the count clear on a clk-domain reset
+    discards(run, k, partition, STATUS_FLAGS)
+    run.count_figure(reg(k, REG_DISCARDED_SLOTS), partition.registers()[21])
+    run.reset(clk=True, pclk=False, probe=reg(k, REG_ID))
+    discards(run, k, model.Carrier(), STATUS_FLAGS)
+
+
+def discards(run, k, partition, mask=STATUS_FLAGS | STATUS_BUSY):
+    registers = partition.registers()
+    run.read(reg(k, REG_STATUS), registers[16] & STATUS_FLAGS, mask)
+    run.read(reg(k, REG_DISCARDED_SLOTS), registers[21])
+
 
 def case_release_load(seed):
     run = Run("release_load", seed)
