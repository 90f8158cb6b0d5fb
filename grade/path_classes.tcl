# ============================================================================
# path_classes.tcl : worst setup slack of each path class at one stage
# ============================================================================
# Run from the root of a project tree (the grade's copy) with DESIGN,
# BUILD_DIR and SDC_FILES set as for a layout stage, and CLASS_STAGE naming
# the saved stage (placed, cts, routed, eco or final/final). Writes
# BUILD_DIR/reports/classes_STAGE.rpt: one line a class, slack in ps at SS,
# or "none" where the class has no timed path.

source flow/open.tcl
source flow/backend.tcl

set stage $::env(CLASS_STAGE)
set extracted [expr {$stage eq "final/final"}]
set ::clock_tree_built [expr {$stage ni {placed global}}]
read_views SS
read_db $build_dir/$stage.odb
read_constraints
set_layers
if {$extracted} {
    read_spef $build_dir/final/final.spef
} elseif {$stage in {routed eco}} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    read_constraints
} else {
    estimate_parasitics -placement
}

proc class_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return none }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack eq "INF"} { return none }
    return [format %.1f $slack]
}

proc registers {pattern} {
    return [get_pins -hierarchical $pattern]
}

set classes {}
if {$design eq "pusch_carrier"} {
    set link_inputs [get_ports {re_valid re_data[*] re_first re_sym re_slot re_swap cfg_valid cfg_write cfg_sel cfg_addr[*] cfg_wdata[*] llr_ready}]
    lappend classes \
        "partition input ports"  [class_slack -from $link_inputs] \
        "re_valid"               [class_slack -from [get_ports re_valid]] \
        "cfg_sel"                [class_slack -from [get_ports cfg_sel]] \
        "combiner branch sum"    [class_slack -to [get_pins -hierarchical {u_llr_path.u_combiner.z_*/D}]] \
        "combiner products"      [class_slack -to [get_pins -hierarchical {u_llr_path.u_combiner.partial*/D}]] \
        "combiner scale"         [class_slack -to [get_pins -hierarchical {u_llr_path.u_combiner.product_*/D u_llr_path.u_combiner.x_*/D}]] \
        "repetition start"       [class_slack -through [get_pins -hierarchical {u_llr_path.u_llr_unit.u_repetition_start.*/Q*}]] \
        "partition outputs"      [class_slack -to [all_outputs]]
} else {
    set block_inputs [get_pins -of_objects [get_cells -filter "ref_name == pusch_carrier"] -filter "direction == input"]
    lappend classes \
        "llr_tready to merge"    [class_slack -from [get_ports llr_tready]] \
        "LLR stream outputs"     [class_slack -to [get_ports {llr_tdata[*] llr_tvalid llr_tlast llr_tid[*]}]] \
        "RE stream inputs"       [class_slack -from [get_ports {re*_valid re*_data[*] re*_sym re*_slot}]] \
        "extractors"             [class_slack -to [get_pins -hierarchical {g_carrier*.u_extractor.*/D}]] \
        "links into partitions"  [class_slack -to $block_inputs] \
        "register bus"           [class_slack -to [get_pins -hierarchical {u_cfg_fabric.*/D}]] \
        "merge"                  [class_slack -to [get_pins -hierarchical {u_llr_merge.*/D}]]
}
lappend classes "whole level" [format %.1f [worst_slack -max]]

set report_dir $build_dir/reports
file mkdir $report_dir
set name [string map {/ _} $stage]
set out [open $report_dir/classes_$name.rpt w]
foreach {class slack} $classes {
    puts $out [format "%-24s %8s" $class $slack]
    puts [format "class %-24s %8s" $class $slack]
}
close $out
