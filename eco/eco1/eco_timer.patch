diff -ru a/flow/eco.tcl b/flow/eco.tcl
--- a/flow/eco.tcl	2026-12-24 22:43:52.092270577 +0000
+++ b/flow/eco.tcl	2026-12-24 22:43:52.221293961 +0000
@@ -10,8 +10,12 @@
 set block [ord::get_db_block]
 set report_dir $build_dir/reports
 
-extract_parasitics -ext_model_file $rcx_rules -for_timing
+# Parasitics as sign-off extracts them: the flow's own extraction gives
+# the clock tree less delay, which left hold at FF up to 8 ps optimistic
+source eco/eco1/signoff_timing.tcl
+read_signoff_parasitics $build_dir/eco_timer/start
 read_constraints
+read_signoff_spef
 report_corners eco_start
 
 # ----------------------------------------------------------------------------
@@ -119,6 +123,7 @@
 
 save_stage eco
 
-extract_parasitics -ext_model_file $rcx_rules -for_timing
+read_signoff_parasitics $build_dir/eco_timer/end
 read_constraints
+read_signoff_spef
 report_corners eco
