--- a/flow/floorplan_pusch_top.tcl
+++ b/flow/floorplan_pusch_top.tcl
@@ -7,7 +7,7 @@
 read_lef $tech_lef
 foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] { read_lef $lef }
 read_views SS
-read_verilog $build_dir/synth/synth.v
+read_verilog $::env(BASE_QUERY_DIR)/netlist.v
 link_design $design
 read_constraints
 
@@ -32,23 +32,25 @@
 set x_grid 0.432
 set y_grid 0.048
 
-# The die is fixed at RTL freeze. The channels share what the partitions
-# leave, rounded down to the grid, and the east channel takes the rest.
+# The columns stand where the settings put them, and every channel must lie
+# between two halos and the channel limit.
 set row_gap     [expr {($die_height - 2 * $partition_height) / 3}]
-set column_gap  [snap_down [expr {($die_width - 4 * $partition_width) / 5}] $x_grid]
 if {abs($row_gap - [snap_down $row_gap $y_grid]) > 1e-6} {
     error [format "rows %.3f um apart are off the %.3f um grid" $row_gap $y_grid]
 }
-if {$column_gap < 2 * $macro_halo} {
-    error [format "partitions %.2f um wide leave %.2f um channels" $partition_width $column_gap]
-}
-set column_x {}
+set gaps [list [lindex $column_x 0]]
 for {set column 0} {$column < 4} {incr column} {
-    lappend column_x [snap_up [expr {$column_gap + $column * ($partition_width + $column_gap)}] $x_grid]
+    set x [lindex $column_x $column]
+    if {abs($x - [snap_down $x $x_grid]) > 1e-6} {
+        error [format "column %d at %.3f um is off the %.3f um grid" $column $x $x_grid]
+    }
+    set next [expr {$column < 3 ? [lindex $column_x [expr {$column + 1}]] : $die_width}]
+    lappend gaps [expr {$next - $x - $partition_width}]
 }
-set east_gap [expr {$die_width - [lindex $column_x 3] - $partition_width}]
-foreach gap [list $row_gap $column_gap $east_gap] {
-    if {$gap > $max_channel + 1e-6 || $gap < 2 * $macro_halo} {
+set column_gap [lindex $gaps 0]
+set east_gap   [lindex $gaps end]
+foreach gap [concat $row_gap $gaps] {
+    if {$gap > $max_channel + 1e-6 || $gap < 2 * $macro_halo - 1e-6} {
         error [format "a channel of %.3f um is outside %.2f to %.1f um" $gap [expr {2 * $macro_halo}] $max_channel]
     }
 }
@@ -59,8 +61,8 @@
 source $tracks_file
 set_layers
 
-puts [format "floorplan: die %.3f x %.3f um (%.3f:1), channels %.3f um between columns, %.3f um between rows" \
-    $die_width $die_height [expr {$die_width / $die_height}] $column_gap $row_gap]
+puts [format "floorplan: die %.3f x %.3f um (%.3f:1), column channels %s um west to east, %.3f um between rows" \
+    $die_width $die_height [expr {$die_width / $die_height}] [join [lmap gap $gaps { format %.3f $gap }] ", "] $row_gap]
 
 # ----------------------------------------------------------------------------
 # Partitions
@@ -144,7 +146,7 @@
     puts "floorplan: $named named cells and $logic logic cells held in region $name"
 }
 
-set east_reach [expr {$die_width - $column_gap - $partition_width * $east_region_share}]
+set east_reach [expr {$die_width - $east_gap - $partition_width * $east_region_share}]
 set core_top   [expr {$die_height - $core_margin}]
 set core_right [expr {$die_width - $core_margin}]
 set west_channel [expr {$column_gap - $macro_halo}]
@@ -155,7 +157,7 @@
 region_of reset_syncs [list \
     [list $spine_west [expr {$spine_low + $macro_halo}] [expr {$spine_west + $reset_sync_reach}] [expr {$spine_high - $macro_halo}]]] \
     $reset_sync_cells
-set east_channel [expr {$die_width - $column_gap + $macro_halo}]
+set east_channel [expr {$die_width - $east_gap + $macro_halo}]
 region_of merge [list \
     [list $east_reach [expr {$spine_low + $macro_halo}] $east_channel [expr {$spine_high - $macro_halo}]] \
     [list $east_channel [expr {$spine_low - $llr_reach}] $core_right [expr {$spine_high + $llr_reach}]]] \
@@ -200,40 +202,21 @@
     cut_rows_in [list $left [expr {$spine_low - $junction_reach}] $right [expr {$spine_high + $junction_reach}]]
 }
 
+# Channels too narrow for a useful row between the halos carry wires alone.
+foreach column $wire_only_channels {
+    set left  [expr {[lindex $column_x $column] + $partition_width}]
+    set right [lindex $column_x [expr {$column + 1}]]
+    cut_rows_in [list $left 0 $right $die_height]
+}
+
 # ----------------------------------------------------------------------------
 # Pins
 # ----------------------------------------------------------------------------
-# RE streams on the west edge in the front end's order, stream 0 northmost,
-# each stream's pins together and in bit order. clk and rst_n enter at the
-# spine. The LLR stream leaves on the east edge at the spine, where the merge
-# sits. APB and test pins are on the south edge, west half.
-proc port_names {patterns} {
-    lmap port [get_ports $patterns] { get_name $port }
-}
-proc span {edge from to} {
-    format "%s:%.3f-%.3f" $edge $from $to
-}
-
-set north_band [expr {($die_height - $spine_high) / 4}]
-set south_band [expr {$spine_low / 4}]
-for {set stream 0} {$stream < 8} {incr stream} {
-    if {$stream < 4} {
-        set top [expr {$die_height - $stream * $north_band}]
-        set bottom [expr {$top - $north_band}]
-    } else {
-        set top [expr {$spine_low - ($stream - 4) * $south_band}]
-        set bottom [expr {$top - $south_band}]
-    }
-    set names [list re${stream}_valid re${stream}_sym re${stream}_slot]
-    for {set bit 0} {$bit < 128} {incr bit} { lappend names "re${stream}_data\[$bit\]" }
-    set_io_pin_constraint -pin_names $names -region [span left [expr {$bottom + 1}] [expr {$top - 1}]]
-    set_io_pin_constraint -pin_names $names -group -order
-}
-set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region [span left $spine_low $spine_high]
-set_io_pin_constraint -pin_names [port_names {llr_*}] -region [span right [expr {$spine_low - $llr_reach}] [expr {$spine_high + $llr_reach}]]
-set_io_pin_constraint -pin_names [port_names [dict get $pin_sides bottom_west_half]] \
-    -region [span bottom $row_gap [expr {$die_width / 2 - $row_gap}]]
-place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $row_gap
+# Every pin keeps the base layout's shape, and the east pins move with the
+# east edge.
+set base_pins_file $::env(BASE_QUERY_DIR)/pins.txt
+set scale_edge_pins 0
+source flow/pins_from_base.tcl
 
 # ----------------------------------------------------------------------------
 # Taps
