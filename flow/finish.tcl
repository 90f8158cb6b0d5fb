# ============================================================================
# finish.tcl : fill, final database, netlist, parasitics and timing
# ============================================================================

source flow/open.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_corner_stage eco

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, in every threshold flavour, because the filler beside
# a cell must match its implant. Decap cells carry more M1 than the rails
# and could break spacing to the routed wires.
set fill_cells {}
foreach {flavour tag} $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
write_db  $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/final.spef
read_spef $final_dir/final.spef
read_constraints
report_corners final

set report_dir $build_dir/reports
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_cell_usage > $report_dir/final_cells.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout merges the DEF with the cells' layouts and, at the top, the
# partition's. The fakeram macros ship no layout and stay black boxes.
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set cell_gds [lmap {flavour tag} $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set block_gds [expr {[info exists ::env(BLOCK_GDS)] ? $::env(BLOCK_GDS) : {}}]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set stream_args [list --def $final_dir/final.def --out $final_dir/final.gds \
    --tech $platform_dir/KLayout/asap7.lyt]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] { lappend stream_args --lef $lef }
foreach gds [concat $cell_gds $block_gds] { lappend stream_args --gds $gds }
foreach master $macro_masters { lappend stream_args --black-box $master }
exec $python flow/stream_gds.py {*}$stream_args >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
exec env QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
    > $build_dir/logs/picture.log 2>@1

