--- a/tests/cases/gen_cases.py	2026-12-25 07:19:16.331074531 +0000
+++ b/tests/cases/gen_cases.py	2026-12-25 07:19:47.570056076 +0000
@@ -1100,6 +1100,10 @@
     # A holds its readout, B waits behind it, so C finds no free set
     refusing = (1, 7)
     first, second, refused, last, refused_markers = {}, {}, {}, {}, {}
+
+    # The partition model holds no bundle after the refused swap, so it
+    # counts the refused bundle's discards.
+    refused_partition = {}
     for k in refusing:
         first[k] = grant(mcs=9, nprb=1, carrier=k, dmrs=(2, 6, 7, 11), zc=96)
         second[k] = grant(mcs=2, nprb=1, carrier=k, dmrs=(2, 6, 7, 11), zc=12,
@@ -1111,8 +1115,11 @@
 
         run_bundle(run, k, first[k], 1)
         run_bundle(run, k, second[k], 1)
-        refused_markers[k] = [run.slot(k, make_grid(run, refused[k], rep, 1), hold=True)
-                              for rep in range(refused[k].reps)]
+        refused_grids = [make_grid(run, refused[k], rep, 1) for rep in range(refused[k].reps)]
+        refused_markers[k] = [run.slot(k, grid, hold=True) for grid in refused_grids]
+        refused_partition[k] = model.Carrier()
+        for rep, grid in enumerate(refused_grids):
+            refused_partition[k].process_slot(grid, rep)
         run_bundle(run, k, last[k], 1)
 
     for k in refusing:
@@ -1148,8 +1155,9 @@
 
     # the refused bundle's later slots find no bundle and are discarded
     for k in refusing:
-        run.read(reg(k, REG_STATUS), STATUS_DISCARDED, STATUS_DISCARDED)
-        run.read(reg(k, REG_DISCARDED_SLOTS), refused[k].reps - 1)
+        registers = refused_partition[k].registers()
+        run.read(reg(k, REG_STATUS), registers[16], STATUS_DISCARDED)
+        run.read(reg(k, REG_DISCARDED_SLOTS), registers[21])
 
     run.ready(READY_HIGH)
     for k in refusing:
@@ -1200,8 +1208,9 @@
     run.read(ACTIVE, 0)
     run.read(reg(6, REG_COUNTS), counts_word(0, 0, 0, 2), 0xFFFF_FF00)
     refused_sets(run, 0)
+    discard_wrap(run, 3)
     run.end()
-    run.watchdog = 150_000
+    run.watchdog = 300_000
     return run
 
 
@@ -1616,6 +1625,61 @@
     run.read(reg(k, REG_STATUS), 0, STATUS_FLAGS | STATUS_BUSY)
 
 
+# ----------------------------------------------------------------------------
+# Discarded-slot count past 255
+# ----------------------------------------------------------------------------
+def discard_wrap(run, k, table_reps=(31,) * 8 + (16, 2, 2)):
+    """Refused sets under long grant entries, each discarding all but its swap slot.
+
+    The count reaches 255 before the last two entries, wraps to 0 on the
+    first and counts on with the second. SLOT_DISCARDED stays set.
+    """
+    close = grant(mcs=12, nprb=5, carrier=k, dmrs=(2, 6, 7, 11), zc=12, qam16=1)
+    good = grant(mcs=3, nprb=1, carrier=k, dmrs=(2, 6, 7, 11), zc=12, rnti=0x2F2F)
+    if model.row_spacing_ok(close):
+        raise RuntimeError("discard wrap: the partition's set passes the row spacing check")
+    good_prb, good_alc = good.grant_entry()
+    partition = model.Carrier()
+    grid = make_grid(run, good, 0, 1)
+    flags = STATUS_SET_REFUSED | STATUS_DISCARDED
+
+    run.note("discard wrap")
+    for index, value in sorted(close.registers().items()):
+        run.write(reg(k, index), value)
+    run.write(grant_prb(k), good_prb)
+    last = None
+    for entry, reps in enumerate(table_reps):
+        if last is not None:
+            run.wait_beat(k, last + slot_records(1))
+        if entry == len(table_reps) - 2:
+            registers = partition.registers()
+            run.read(reg(k, REG_DISCARDED_SLOTS), registers[21])
+            run.read(reg(k, REG_STATUS), registers[16], flags)
+        run.write(grant_alc(k), (good_alc & ~0x001F_0000) | (reps << 16))
+        run.write(COMMIT, 1 << k)
+        partition.start_bundle(close)
+        for rep in range(reps):
+            partition.process_slot(grid, rep)
+            last = run.slot(k, grid, hold=(rep == 0))
+        run.go([k])
+        if entry == len(table_reps) - 2:
+            run.wait_beat(k, last + slot_records(1))
+            run.wait_clk(100)
+            registers = partition.registers()
+            run.read(reg(k, REG_DISCARDED_SLOTS), registers[21])
+            run.read(reg(k, REG_STATUS), registers[16], flags)
+
+    run.wait_beat(k, last + slot_records(1))
+    run.wait_clk(100)
+    registers = partition.registers()
+    run.read(reg(k, REG_DISCARDED_SLOTS), registers[21])
+    run.read(reg(k, REG_REFUSED_SETS), registers[20])
+    run.read(reg(k, REG_STATUS), registers[16], flags | STATUS_BUSY)
+    run.read(reg(k, REG_COUNTS), 0, 0x00FF_FF00)
+    run.write(reg(k, REG_STATUS), flags)
+    run.read(reg(k, REG_STATUS), 0, flags)
+
+
 CASES = {
     "workload": case_workload,
     "swaps": case_swap,
