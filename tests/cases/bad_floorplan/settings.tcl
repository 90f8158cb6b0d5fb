# ============================================================================
# settings.tcl : settings of the bad floorplan case
# ============================================================================

set planned_utilization 0.53
set macro_halo         0.54
set hold_keepout       2.7
set macro_orientations {N FN}
set min_pin_channel    5.0
set pin_sides          {bottom {re_*} top {*}}
set supply_pin_layer   M6
set scan_chains        1
set scan_enable_fanout 64
set sync_first_stages  {}
set max_routing_layer  M6
