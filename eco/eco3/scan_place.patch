diff -ruN a/eco/pusch_top_narrow.tcl b/eco/pusch_top_narrow.tcl
--- a/eco/pusch_top_narrow.tcl
+++ b/eco/pusch_top_narrow.tcl
@@ -14,6 +14,12 @@
 set column_x           {8.208 206.064 397.872 589.680}
 set wire_only_channels {1 2}
 
+# Placed again from the base netlist, the narrowed top's global placement
+# left scan_lockup_4_0 far from its launching flip-flop, and the wire took
+# the latch's whole open phase at SS (0.0 ps with 27.4 ps borrowed). The base
+# top's latches stay beside theirs.
+set lockup_beside_launch 1
+
 set picture_views {
     west {0 104 60 164}
     east {724.944 104 784.944 164}
diff -ruN a/flow/place.tcl b/flow/place.tcl
--- a/flow/place.tcl
+++ b/flow/place.tcl
@@ -5,6 +5,24 @@
 source flow/open.tcl
 open_stage global
 
+# A level that sets lockup_beside_launch puts each scan lock-up latch back
+# beside its launching flip-flop before repair. Its global placement pulls
+# a latch toward the next clock domain, and the wire from the launching
+# flip-flop then takes the latch's open phase in every mode.
+if {[info exists lockup_beside_launch] && $lockup_beside_launch} {
+    foreach inst [[ord::get_db_block] getInsts] {
+        if {![string match scan_lockup_* [$inst getName]]} continue
+        set launch ""
+        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
+            if {[$iterm isOutputSignal]} { set launch [$iterm getInst] }
+        }
+        if {$launch eq ""} { error "lock-up latch [$inst getName] has no launching flip-flop" }
+        lassign [$launch getLocation] x y
+        $inst setLocation $x $y
+        puts "place: [$inst getName] beside [$launch getName]"
+    }
+}
+
 estimate_parasitics -placement
 repair_design
 detailed_placement
