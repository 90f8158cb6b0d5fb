# ============================================================================
# abstract.tcl : partition abstract and timing view from the final layout
# ============================================================================

source flow/open.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

set ::clock_tree_built 1
read_views $corner
read_db $build_dir/final/final.odb
read_constraints
set_layers
read_spef $build_dir/final/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
