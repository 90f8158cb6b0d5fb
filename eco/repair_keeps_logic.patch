--- a/flow/place.tcl
+++ b/flow/place.tcl
@@ -25,7 +25,7 @@
 }
 
 estimate_parasitics -placement
-repair_timing -setup
+repair_timing -setup -skip_pin_swap
 detailed_placement
 improve_placement
 check_placement
--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -132,7 +132,7 @@
 # the macro pins leave room for the buffers. Both margins cover routing.
 set setup_margin 10
 set hold_margin  15
-repair_timing -setup -setup_margin $setup_margin
+repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
 repair_hold $hold_margin
 detailed_placement
 check_placement
--- a/flow/route.tcl
+++ b/flow/route.tcl
@@ -33,7 +33,7 @@
 set hold_margin  5
 global_route -start_incremental
 repair_design
-repair_timing -setup -setup_margin $setup_margin
+repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
 repair_hold $hold_margin
 detailed_placement
 global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
@@ -45,7 +45,7 @@
 if {[worst_slack -max -corner SS] < 0} {
     global_route -start_incremental
     repair_design
-    repair_timing -setup -setup_margin $setup_margin
+    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
     detailed_placement
     global_route -end_incremental
     estimate_parasitics -global_routing
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -50,7 +50,7 @@
 set hold_margin  10
 global_route -start_incremental
 if {[worst_slack -max -corner SS] < $setup_margin} {
-    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
+    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_pin_swap
 }
 if {[worst_slack -min -corner FF] < $hold_margin} {
     repair_hold $hold_margin -skip_cell_moves
