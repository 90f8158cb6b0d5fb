# ============================================================================
# floorplan_pusch_carrier.tcl : partition outline, macros, pins, taps and grid
# ============================================================================

source flow/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_views SS
read_verilog $build_dir/synth/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------
proc macros_named {pattern master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count $master_name macros named $pattern, found [llength $found]"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set re_buffer    [macros_named $re_buffer_macros fakeram_256x128 4]
set bundle_store [macros_named $bundle_macro fakeram_256x128 1]
set scale_store  [macros_named $scale_macro fakeram7_256x32 1]
set llr_banks    [macros_named $llr_macros fakeram_256x64 2]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is fixed, so the cell area only sets the utilization that is
# reported here. It counts the cells with their scan twins, before taps, tree
# and repair, over the core less the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
        set master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_rows   [expr {round($core_height / $row_height)}]
set core_sites  [expr {round($core_width / $site_width)}]
if {abs($core_rows * $row_height - $core_height) > 1e-6 || $core_rows % 8 != 0} {
    error [format "core height %.3f um is not a whole multiple of eight rows" $core_height]
}
if {abs($core_sites * $site_width - $core_width) > 1e-6} {
    error [format "core width %.3f um is not a whole number of sites" $core_width]
}
if {$core_height < $macro_column_height} {
    error [format "core height %.2f um leaves no room above the macros" $core_height]
}
set core_llx    $core_margin
set core_lly    $core_margin
set core_urx    [expr {$core_margin + $core_width}]
set core_ury    [expr {$core_margin + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_file
set_layers

puts [format "floorplan: cells %.1f um2 with scan twins, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Macros stand upright on the south edge of the core. Pairs face a shared pin
# channel, because every fakeram pin is on its west edge: a macro that faces
# east is mirrored (MY). West to east:
#   RE 0 (MY) | RE low channel | RE 1 (R0), RE 2 (MY) | RE high channel |
#   RE 3 (R0), bundle (MY) | combiner | scale (R0) | LLR unit | LLR banks (R0)
proc width_of {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
proc height_of {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

lassign $re_buffer re0 re1 re2 re3
set bundle [lindex $bundle_store 0]
set scale  [lindex $scale_store 0]
lassign $llr_banks llr0 llr1

set macro_width [expr {[width_of $re0] + [width_of $re1] + [width_of $re2] + [width_of $re3] \
                     + [width_of $bundle] + [width_of $scale] + [width_of $llr0]}]
set back_to_back [expr {2 * $macro_halo}]
set free_width [expr {$core_width - $macro_width - 2 * $back_to_back}]
set share_sum 0.0
dict for {name share} $channel_shares { set share_sum [expr {$share_sum + $share}] }
dict for {name share} $channel_shares {
    set channel($name) [expr {floor($free_width * $share / $share_sum / $site_width) * $site_width}]
}
puts [format "floorplan: channels %s um" [join [lmap name [dict keys $channel_shares] { format "%s %.2f" $name $channel($name) }] ", "]]

proc box_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set x $core_llx
set y $core_lly
put_macro $re0 $x $y MY
set x [expr {$x + [width_of $re0] + $channel(re_low)}]
put_macro $re1 $x $y R0
set x [expr {$x + [width_of $re1] + $back_to_back}]
put_macro $re2 $x $y MY
set x [expr {$x + [width_of $re2] + $channel(re_high)}]
put_macro $re3 $x $y R0
set x [expr {$x + [width_of $re3] + $back_to_back}]
put_macro $bundle $x $y MY
set x [expr {$x + [width_of $bundle] + $channel(combiner)}]
put_macro $scale $x $y R0
set llr_x [expr {$core_urx - [width_of $llr0]}]
put_macro $llr0 $llr_x $y R0
# The upper bank stands six M4 pitches above the lower one. Abutted, the
# router left an M4 spacing fault at the seam between them.
put_macro $llr1 $llr_x [expr {$y + [height_of $llr0] + $llr_bank_gap}] R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The RE link enters on the south edge between the RE buffer pairs. All other
# pins are on the north edge, which faces the top's spine: clock in the
# middle, LLR link over the LLR unit at the east end, register bus in the
# middle third, reset and test in the west third.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
proc span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}
set re_low_x   [lindex [box_of $re0] 2]
set re_high_x  [lindex [box_of $re3] 0]
set llr_unit_x [lindex [box_of $scale] 2]
set middle     [expr {$die_width / 2}]
set third      [expr {$die_width / 3}]

set_io_pin_constraint -pin_names [port_names [dict get $pin_sides bottom]] -region [span bottom $re_low_x $re_high_x]
set_io_pin_constraint -pin_names [port_names $clock_pin] -region [span top [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names [port_names {llr_*}] -region [span top $llr_unit_x $core_urx]
set_io_pin_constraint -pin_names [port_names {cfg_*}] -region [span top $third [expr {$middle - 2}]]
set_io_pin_constraint -pin_names [port_names {rst_n scan_* test_mode}] -region [span top $core_llx $third]
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $core_margin

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A strip along each macro's pin edge is kept free of logic by a soft
# blockage, so that the hold buffers on its inputs find room next to the
# pins. It starts behind the row-end cells.
set end_cap_width [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) / $dbu}]
foreach inst [concat $re_buffer $bundle_store $scale_store $llr_banks] {
    lassign [box_of $inst] llx lly urx ury
    set ury [expr {min($ury + $macro_halo, $core_ury)}]
    set gap [expr {$macro_halo + $end_cap_width + 2 * $site_width}]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {$urx + $gap}] $lly [expr {min($urx + $gap + $hold_keepout, $core_urx)}] $ury]
    } else {
        set strip [list [expr {max($llx - $gap - $hold_keepout, $core_llx)}] $lly [expr {$llx - $gap}] $ury]
    }
    create_blockage -region $strip -soft
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars, which the M5 straps over them reach.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl
global_connect

save_stage floorplan
