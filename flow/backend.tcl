# ============================================================================
# backend.tcl : corners and reports of the stages after placement
# ============================================================================

# SS times setup and FF times hold. The SRAM macros have a typical view only,
# so the same view serves both corners and the SDC doubles their derate.
# ASAP7 has one set of extraction rules, so both corners see the same RC.
set corners {SS FF}

proc read_corner_views {} {
    global corners macro_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        if {[info exists ::env(BLOCK_LIBS_$corner)]} {
            foreach lib $::env(BLOCK_LIBS_$corner) { read_liberty -corner $corner $lib }
        }
        foreach lib $macro_libs { read_liberty -corner $corner $lib }
    }
}

proc open_corner_stage {name} {
    global build_dir
    read_corner_views
    read_db $build_dir/$name.odb
    read_constraints
    set_layers
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------
# One line a figure, in ps, for the runs table.
proc report_corners {stage} {
    global build_dir corners
    set report_dir $build_dir/reports
    file mkdir $report_dir
    set summary [open $report_dir/${stage}_summary.rpt w]
    foreach corner $corners {
        set figures [list \
            setup_wns_ps [worst_slack -max -corner $corner] \
            setup_tns_ps [total_negative_slack -max -corner $corner] \
            hold_wns_ps  [worst_slack -min -corner $corner] \
            hold_tns_ps  [total_negative_slack -min -corner $corner]]
        foreach {name value} $figures {
            puts $summary [format "%-3s %-13s %9.1f" $corner $name $value]
        }
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $corner {*}[dict values $figures]]
    }
    close $summary
    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
            -digits 1 > $report_dir/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
            -digits 1 > $report_dir/${stage}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt
    report_design_area > $report_dir/${stage}_area.rpt
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Routes, counts what the router leaves and the antenna nets, and writes both
# to STAGE_drc_summary.rpt.
proc route_in_detail {stage} {
    global build_dir min_routing_layer max_routing_layer
    set report_dir $build_dir/reports
    file mkdir $report_dir
    set drc_report $report_dir/${stage}_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

    set violations 0
    if {[file exists $drc_report]} {
        set drc_file [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
        close $drc_file
    }
    set antenna_nets [check_antennas -report_file $report_dir/${stage}_antenna.rpt]
    set summary [open $report_dir/${stage}_drc_summary.rpt w]
    puts $summary "router_violations $violations"
    puts $summary "antenna_nets      $antenna_nets"
    close $summary
    puts "$stage: $violations router violations, $antenna_nets antenna nets"
    return $violations
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# A level's hold delay cells are freed for hold repair alone. Left free, they
# would also serve as slow repeaters on long wires.
proc repair_hold {margin args} {
    global hold_delay_cells
    if {[info exists hold_delay_cells]} { unset_dont_use $hold_delay_cells }
    repair_timing -hold -hold_margin $margin {*}$args
    if {[info exists hold_delay_cells]} { set_dont_use $hold_delay_cells }
}
