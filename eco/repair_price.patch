--- a/flow/open.tcl
+++ b/flow/open.tcl
@@ -13,6 +13,7 @@
 # make include of the tools names in LAYOUT_HOOKS. Without it, plain OpenROAD
 # commands run.
 proc tree_skew_options {max_skew_ps} { return {} }
+proc repair_price_settings {} {}
 if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
     source $::env(LAYOUT_HOOKS)
 }
--- a/flow/route.tcl
+++ b/flow/route.tcl
@@ -29,6 +29,9 @@
 # Hold keeps a small margin here and takes its full one in the ECO, on
 # extracted wires. Padding every end to 15 ps again put some 750 cells into
 # the top's crowded spine, and the wires rerouted round them lost setup.
+# The frozen netlist leaves the repair no rebuilt logic, so it may spend
+# more area on sizing and buffering, for which the top has room.
+repair_price_settings
 set setup_margin 5
 set hold_margin  5
 global_route -start_incremental
