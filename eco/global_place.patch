--- a/flow/global_place.tcl
+++ b/flow/global_place.tcl
@@ -31,11 +31,11 @@
 
 global_placement -timing_driven {*}$place_options -density $place_density
 
-source flow/scan_stitch.tcl
+source flow/scan_kept.tcl
 global_connect
 
-# The stitch moved every SI and placed the port buffers of the chains, so the
-# placement settles once more around the new links.
+# The port buffers of the chains were placed with the rest, so the placement
+# settles once more around them.
 global_placement -incremental -density $place_density
 
 # The regions fence global placement only. The legalizer keeps every cell
