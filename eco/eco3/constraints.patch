diff -ruN a/constraints/pusch_top_scan.sdc b/constraints/pusch_top_scan.sdc
--- a/constraints/pusch_top_scan.sdc
+++ b/constraints/pusch_top_scan.sdc
@@ -29,19 +29,19 @@
     # result. The equivalence proof of the CI flow holds scan_en at 0, takes
     # scan_out off the compare, and finds the netlist equal to the RTL, in
     # which scan_in only feeds through to scan_out. The chains carry data in
-    # scan shift alone, at 10 ns. Six clk cycles (5.3 ns) cover the 4.5 ns
+    # scan shift alone, at 10 ns. Seven clk cycles (6.2 ns) cover the 4.5 ns
     # pin budgets at the chain ends and keep them timed in this mode.
-    set_multicycle_path -setup 6 -from [get_ports {scan_in[*]}]
-    set_multicycle_path -hold 5 -from [get_ports {scan_in[*]}]
-    set_multicycle_path -setup 6 -to [get_ports {scan_out[*]}]
-    set_multicycle_path -hold 5 -to [get_ports {scan_out[*]}]
+    set_multicycle_path -setup 7 -from [get_ports {scan_in[*]}]
+    set_multicycle_path -hold 6 -from [get_ports {scan_in[*]}]
+    set_multicycle_path -setup 7 -to [get_ports {scan_out[*]}]
+    set_multicycle_path -hold 6 -to [get_ports {scan_out[*]}]
 
     # A partition's scan inputs take the end of a top segment or of the
     # partition chain before it. The partition's own proof, with scan_en at
     # 0, shows that they reach no register there either, so the links to
-    # them keep the same six cycles.
-    set_multicycle_path -setup 6 -to [get_pins */scan_in*]
-    set_multicycle_path -hold 5 -to [get_pins */scan_in*]
+    # them keep the same seven cycles.
+    set_multicycle_path -setup 7 -to [get_pins */scan_in*]
+    set_multicycle_path -hold 6 -to [get_pins */scan_in*]
 }
 
 # The flow keeps scan_en and test_mode free in the functional mode for hold
