# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source flow/open.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_corner_stage cts

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router stops with an error while any overflow is left, so congestion
# is judged here and never carried into detailed routing.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_corners global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Hold keeps a small margin here and takes its full one in the ECO, on
# extracted wires. Padding every end to 15 ps again put some 750 cells into
# the top's crowded spine, and the wires rerouted round them lost setup.
set setup_margin 5
set hold_margin  5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing

# Nets that the repair touched are routed again, and at the top some detour
# round the crowded spine. Setup that they lose gets a second round.
if {[worst_slack -max -corner SS] < 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_corners global_repair

# Detailed routing starts only on timing that is nearly met, because the
# router cannot mend a path and an ECO costs another full pass.
set setup_floor -20
set hold_floor  -5
set setup_wns [worst_slack -max -corner SS]
set hold_wns  [worst_slack -min -corner FF]
if {$setup_wns < $setup_floor || $hold_wns < $hold_floor} {
    error [format "global route: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, too far off to route" $setup_wns $hold_wns]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# ASAP7's technology LEF states no antenna rules and the kit has no diode, so
# on this platform the check finds nothing and repair uses repeaters alone.
set antenna_nets [check_antennas -report_file $report_dir/route_antenna_global.rpt]
if {$antenna_nets} {
    global_route -start_incremental
    repair_antennas -ratio_margin 10
    detailed_placement
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
route_in_detail route

# The database is written before extraction, which drops the router's patches.
save_stage routed

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_constraints
report_corners routed
