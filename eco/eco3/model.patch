diff --git a/tests/test_model.py b/tests/test_model.py
index 4bd0585..ddeaf20 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -415,6 +415,57 @@ def test_slots_after_bundle_discarded():
     assert not registers[16] & 0x8 and registers[21] == 1
 
 
+# ----------------------------------------------------------------------------
+# Slot numbers and row starts reduced into range
+# ----------------------------------------------------------------------------
+
+def test_slot_numbers_wrap_per_frame():
+    # n_s0, step and slots a frame as the 7-bit fields of SLOT
+    cases = {
+        (25, 1, 20): [5, 6, 7, 8],
+        (5, 25, 20): [5, 10, 15, 0],
+        (10, 100, 11): [10, 0, 1, 2],
+        (120, 3, 47): [26, 29, 32, 35],
+        (127, 127, 127): [0, 0, 0, 0],
+    }
+    rng = np.random.default_rng(5)
+    for (first, step, frame), expected in cases.items():
+        p = pm.CarrierParams(nprb=1, reps=4, zc=12, filler_start=90, filler_count=6,
+                             slot0=first, slot_step=step, slots_per_frame=frame)
+        assert [p.slot_number(rep) for rep in range(4)] == expected
+        carrier = pm.Carrier()
+        carrier.start_bundle(p)
+        for rep in range(4):
+            carrier.process_slot(ch.make_slot(p, rep, 2, rng)[0], rep)
+            assert carrier.trace["slot"] == expected[rep]
+
+
+def test_row_starts_reduced_into_buffer():
+    # 16QAM rows with C = 792 above Nv = 301, and v0 = -6 with FS = 0
+    rows = [pm.cb_position(r * 792, 0, 7, 20, 49) for r in range(4)]
+    assert rows == [0, 239, 128, 318]
+    assert pm.cb_position(0, 0, 3, 0, 6) == 144
+    assert pm.cb_position(132, 0, 3, 0, 6) == 132
+    assert pm.cb_position(0, 1, 3, 0, 6) == 75
+    positions = pm.cb_position(np.arange(4 * 792), 2, 7, 20, 49)
+    assert positions.min() >= 0 and positions.max() < 350
+    assert not ((positions >= 20) & (positions < 69)).any()
+
+
+def test_set_without_data_reads_out():
+    # every allocated symbol holds DMRS, one a hop
+    p = pm.CarrierParams(nprb=2, first_sym=0, nsym=2, reps=2, dmrs_mask=0x0003, zc=12,
+                         filler_start=90, filler_count=6)
+    assert p.data_res == 0 and pm.row_spacing_ok(p)
+    rng = np.random.default_rng(8)
+    carrier = pm.Carrier()
+    carrier.start_bundle(p)
+    assert carrier.process_slot(ch.make_slot(p, 0, 4, rng)[0], 0) is None
+    packet = carrier.process_slot(ch.make_slot(p, 1, 4, rng)[0], 1)
+    assert packet == [127 if 90 <= n < 96 else 0 for n in range(600)]
+    assert carrier.registers()[19] >> 24 == 1
+
+
 # ----------------------------------------------------------------------------
 # Row spacing check at the swap
 # ----------------------------------------------------------------------------
