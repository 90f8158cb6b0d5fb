# ============================================================================
# views.tcl : partition abstract and timing view of one corner
# ============================================================================

source flow/open.tcl

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_views $corner
read_db $build_dir/placed.odb
read_constraints
set_layers
estimate_parasitics -placement

write_timing_model -library_name pusch_carrier_$corner -cell_name $design $view_dir/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
