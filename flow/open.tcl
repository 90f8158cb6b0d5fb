# ============================================================================
# open.tcl : load a level and its constraints into a stage
# ============================================================================

source flow/platform.tcl
source flow/$::env(DESIGN).tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Options that only some layout tools take come from a hook file, which the
# make include of the tools names in LAYOUT_HOOKS. Without it, plain OpenROAD
# commands run.
proc tree_skew_options {max_skew_ps} { return {} }
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc read_views {corner} {
    global macro_libs
    foreach lib [corner_libs $corner] { read_liberty $lib }
    if {[info exists ::env(BLOCK_LIBS_$corner)]} {
        foreach lib $::env(BLOCK_LIBS_$corner) { read_liberty $lib }
    }
    foreach lib $macro_libs { read_liberty $lib }
}

proc read_constraints {} {
    global rc_file dont_use_cells
    foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
    source $rc_file
    set_dont_use $dont_use_cells
}

proc set_layers {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# A stage opens the database that the stage before it saved.
proc open_stage {name} {
    global build_dir
    read_views SS
    read_db $build_dir/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}
