# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

source flow/platform.tcl

set top     $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the time unit (ps), so the macro views, in ns, come last.
foreach lib [corner_libs SS] { read_liberty $lib }
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }
set_dont_use $dont_use_cells

read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs
if {[info exists ::env(BLOCK_LEFS)]} {
    read_lef -library {*}$::env(BLOCK_LEFS)
}

set_tie_cells -high $tie_high -low $tie_low

# The leakiest twin of a cell counts as 15% larger, which keeps SLVT well
# under a third of the cells.
set_layout_estimate -figures {leak_price 0.15}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set rtl_options [list -top $top]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# Registers keep their names and are never joined or inverted, so that the
# rtl check and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach sdc $::env(SDC_FILES) { read_sdc -read_dir /opt/signoff $sdc }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}] \
    -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_memories               > $out_dir/memories.rpt

# ----------------------------------------------------------------------------
# Threshold shares
# ----------------------------------------------------------------------------
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
        dict incr counts $tag
    } else {
        dict incr counts other
    }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set share [open $out_dir/vt_share.rpt w]
dict for {tag count} $counts {
    puts $share [format "%-6s %8d %6.1f%%" $tag $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $share [format "%-6s %8d" total $total]
close $share
