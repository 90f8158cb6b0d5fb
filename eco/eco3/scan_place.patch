diff -ruN a/flow/place.tcl b/flow/place.tcl
--- a/flow/place.tcl
+++ b/flow/place.tcl
@@ -5,6 +5,21 @@
 source flow/open.tcl
 open_stage global
 
+# Lock-up latches go back beside their launching flip-flops. Global
+# placement pulls a latch toward the next clock domain, and the wire from
+# the launching flip-flop then takes the latch's open phase in every mode.
+foreach inst [[ord::get_db_block] getInsts] {
+    if {![string match scan_lockup_* [$inst getName]]} continue
+    set launch ""
+    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
+        if {[$iterm isOutputSignal]} { set launch [$iterm getInst] }
+    }
+    if {$launch eq ""} { error "lock-up latch [$inst getName] has no launching flip-flop" }
+    lassign [$launch getLocation] x y
+    $inst setLocation $x $y
+    puts "place: [$inst getName] beside [$launch getName]"
+}
+
 estimate_parasitics -placement
 repair_design
 detailed_placement
