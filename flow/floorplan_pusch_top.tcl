# ============================================================================
# floorplan_pusch_top.tcl : top outline, partitions, pins, taps and grid
# ============================================================================

source flow/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] { read_lef $lef }
read_views SS
read_verilog $build_dir/synth/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step}   { expr {ceil($value / $step - 1e-6) * $step} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Partition corners sit on the M5 track and site grid (0.432 um) in x and on
# the M4 track grid (0.048 um) in y, so that their pins fall on the top's
# tracks. Channels are rounded down to it.
set master [[ord::get_db] findMaster $partition_master]
set partition_width  [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set x_grid 0.432
set y_grid 0.048

# The die is fixed at RTL freeze. The channels share what the partitions
# leave, rounded down to the grid, and the east channel takes the rest.
set row_gap     [expr {($die_height - 2 * $partition_height) / 3}]
set column_gap  [snap_down [expr {($die_width - 4 * $partition_width) / 5}] $x_grid]
if {abs($row_gap - [snap_down $row_gap $y_grid]) > 1e-6} {
    error [format "rows %.3f um apart are off the %.3f um grid" $row_gap $y_grid]
}
if {$column_gap < 2 * $macro_halo} {
    error [format "partitions %.2f um wide leave %.2f um channels" $partition_width $column_gap]
}
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [snap_up [expr {$column_gap + $column * ($partition_width + $column_gap)}] $x_grid]
}
set east_gap [expr {$die_width - [lindex $column_x 3] - $partition_width}]
foreach gap [list $row_gap $column_gap $east_gap] {
    if {$gap > $max_channel + 1e-6 || $gap < 2 * $macro_halo} {
        error [format "a channel of %.3f um is outside %.2f to %.1f um" $gap [expr {2 * $macro_halo}] $max_channel]
    }
}
set core_margin 1.08
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_file
set_layers

puts [format "floorplan: die %.3f x %.3f um (%.3f:1), channels %.3f um between columns, %.3f um between rows" \
    $die_width $die_height [expr {$die_width / $die_height}] $column_gap $row_gap]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The north row is mirrored about its own axis, so its RE link pins face the
# north edge channel and its other pins the spine.
set spine_low  [expr {$row_gap + $partition_height}]
set spine_high [expr {$spine_low + $row_gap}]
for {set carrier 0} {$carrier < 8} {incr carrier} {
    set row    [expr {$carrier / 4}]
    set column [expr {$carrier % 4}]
    set inst [$block findInst [format $partition_names $carrier]]
    if {$inst eq "NULL"} { error "no partition [format $partition_names $carrier]" }
    set x [lindex $column_x $column]
    if {$row == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_high] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $row_gap] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The extractors' datapath fills the west channel beside the RE stream pins,
# so that only the 64-bit link words and a few enables cross its edge. The
# merge takes the east end of the spine, where the LLR links arrive, and the
# east channel beside the LLR stream pins. The synchronizers of rst_n stand
# in the spine next to its pin. Global placement keeps every other cell out
# of a region, so the regions never overlap.
proc region_of {name boxes patterns} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    set named 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr named
                break
            }
        }
    }
    if {$named == 0} { error "no cell matches $patterns for region $name" }

    # The flat netlist names only the registers. The logic that feeds the
    # region's cells alone joins them.
    set logic 0
    set joined 1
    while {$joined} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} { set inside 0 }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    if {[[$load getInst] getGroup] ne $group} { set inside 0 }
                }
            }
            if {$inside && $loads} {
                $group addInst $inst
                incr logic
                set joined 1
            }
        }
    }
    puts "floorplan: $named named cells and $logic logic cells held in region $name"
}

set east_reach [expr {$die_width - $column_gap - $partition_width * $east_region_share}]
set core_top   [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set west_channel [expr {$column_gap - $macro_halo}]
region_of re_inputs [list \
    [list $core_margin $core_margin $west_channel $core_top]] \
    $extractor_cells
set spine_west [expr {$column_gap + $macro_halo}]
region_of reset_syncs [list \
    [list $spine_west [expr {$spine_low + $macro_halo}] [expr {$spine_west + $reset_sync_reach}] [expr {$spine_high - $macro_halo}]]] \
    $reset_sync_cells
set east_channel [expr {$die_width - $column_gap + $macro_halo}]
region_of merge [list \
    [list $east_reach [expr {$spine_low + $macro_halo}] $east_channel [expr {$spine_high - $macro_halo}]] \
    [list $east_channel [expr {$spine_low - $llr_reach}] $core_right [expr {$spine_high + $llr_reach}]]] \
    $merge_cells

# ----------------------------------------------------------------------------
# Channel junctions
# ----------------------------------------------------------------------------
# Where a column channel meets the spine, the spine's wires, the partitions'
# pins and the logic that gathered there left the router short. The rows are
# cut out of each junction, so that it carries wires alone.
proc cut_rows_in {box} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} continue
        set site  [$row getSite]
        set pitch [$site getWidth]
        set name  [$row getName]
        set orient [$row getOrient]
        set left  [$row_box xMin]
        set right [$row_box xMax]
        set y     [$row_box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x1 - $left) / $pitch}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $pitch
        }
        set east_start [expr {$left + (($x2 - $left + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($right - $east_start) / $pitch}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
        }
    }
}

for {set column 0} {$column < 3} {incr column} {
    set left  [expr {[lindex $column_x $column] + $partition_width - $junction_reach / 2}]
    set right [expr {[lindex $column_x [expr {$column + 1}]] + $junction_reach}]
    cut_rows_in [list $left [expr {$spine_low - $junction_reach}] $right [expr {$spine_high + $junction_reach}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# RE streams on the west edge in the front end's order, stream 0 northmost,
# each stream's pins together and in bit order. clk and rst_n enter at the
# spine. The LLR stream leaves on the east edge at the spine, where the merge
# sits. APB and test pins are on the south edge, west half.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
proc span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

set north_band [expr {($die_height - $spine_high) / 4}]
set south_band [expr {$spine_low / 4}]
for {set stream 0} {$stream < 8} {incr stream} {
    if {$stream < 4} {
        set top [expr {$die_height - $stream * $north_band}]
        set bottom [expr {$top - $north_band}]
    } else {
        set top [expr {$spine_low - ($stream - 4) * $south_band}]
        set bottom [expr {$top - $south_band}]
    }
    set names [list re${stream}_valid re${stream}_sym re${stream}_slot]
    for {set bit 0} {$bit < 128} {incr bit} { lappend names "re${stream}_data\[$bit\]" }
    set_io_pin_constraint -pin_names $names -region [span left [expr {$bottom + 1}] [expr {$top - 1}]]
    set_io_pin_constraint -pin_names $names -group -order
}
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region [span left $spine_low $spine_high]
set_io_pin_constraint -pin_names [port_names {llr_*}] -region [span right [expr {$spine_low - $llr_reach}] [expr {$spine_high + $llr_reach}]]
set_io_pin_constraint -pin_names [port_names [dict get $pin_sides bottom_west_half]] \
    -region [span bottom $row_gap [expr {$die_width / 2 - $row_gap}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $row_gap

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails and M5, M6 straps serve the channels. M7 straps run over the whole
# die, join each partition's M6 supply pins, and are the top's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $top_strap_width -spacing 0.352 -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 at the default pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl
global_connect

save_stage floorplan
