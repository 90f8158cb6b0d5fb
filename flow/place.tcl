# ============================================================================
# place.tcl : repair, detailed placement and the placed timing report
# ============================================================================

source flow/open.tcl
open_stage global

estimate_parasitics -placement
repair_design
detailed_placement

# Cells that must stay in their region are held where they now stand.
if {[info exists kept_in_place]} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $kept_in_place {
            if {[string match $pattern [$inst getName]]} {
                $inst setPlacementStatus FIRM
                incr kept
                break
            }
        }
    }
    puts "place: $kept cells held in place"
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Ideal clocks at SS, with the scan flip-flops, clock gates, OCV derates and
# setup uncertainty of the constraints.
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $report_dir/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt
report_design_area > $report_dir/place_area.rpt
report_cell_usage > $report_dir/place_cells.rpt

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" $wns]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary [format "hold_wns_ps  %.1f" $whs]
close $summary
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $whs]

save_stage placed
