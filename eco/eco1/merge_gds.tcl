# ============================================================================
# merge_gds.tcl : GDS of a 1.0 top with the release 1.1 partition's layout
# ============================================================================
# Streams the 1.0 top's final DEF again with the cells' layouts and the ECO
# partition's GDS, as the finish stage of the flow does; the layout itself
# is not opened. Run by tclsh with TOP_DEF, OUT_GDS, BLOCK_LEFS and BLOCK_GDS.

source flow/platform.tcl

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set cell_gds [lmap {flavour tag} $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set stream_args [list --def $::env(TOP_DEF) --out $::env(OUT_GDS) --tech $platform_dir/KLayout/asap7.lyt]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] { lappend stream_args --lef $lef }
foreach gds [concat $cell_gds $::env(BLOCK_GDS)] { lappend stream_args --gds $gds }
foreach master $macro_masters { lappend stream_args --black-box $master }
exec $python flow/stream_gds.py {*}$stream_args >@ stdout 2>@ stderr
