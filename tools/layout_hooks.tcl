# ============================================================================
# layout_hooks.tcl : laypnr options beyond OpenROAD's commands
# ============================================================================
# flow/open.tcl sources this file when LAYOUT_HOOKS names it (tools.mk), in
# place of its own plain OpenROAD defaults.

# laypnr's clock tree builder trades skew for slack unless -max_skew bounds
# it. The bound itself is the flow's setting (flow/cts.tcl).
proc tree_skew_options {max_skew_ps} {
    return [list -max_skew $max_skew_ps]
}

# The repair prices 1% of period at 1.2% of area by default. Where the logic
# is frozen and the core has room, laypnr may pay up to ten times that.
proc repair_price_settings {} {
    set_opt_config -area_per_period 10
}
