# ============================================================================
# pusch_carrier.tcl : partition settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze, from the frozen netlist at 53% utilization.
# Eight rows of cells in y and whole sites in x keep mirrored copies in the
# top on the M4 track grid.
set die_width       189.378
set die_height      118.800
set core_margin     2.16
set planned_utilization 0.53

# Height kept for the strip above the macros
set macro_column_height 92.0
set macro_halo      0.54
set hold_keepout    2.7
set llr_bank_gap    0.288

# Upright only (R0, MY), with the pins facing a channel of rows this wide.
set macro_orientations {N FN}
set min_pin_channel    5.0

# Macro instances by role, in address order where there are several.
set re_buffer_macros *re_buffer*
set bundle_macro     *bundle*
set scale_macro      *scale*
set llr_macros       *llr*

# Width of the macro-free columns, as shares of what the macros leave.
set channel_shares  {re_low 1.0 re_high 1.0 combiner 2.0 llr_unit 1.5}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer       M5
set pin_sides       {bottom {re_valid re_data[*] re_first re_sym re_slot re_swap} top {*}}
set clock_pin       clk

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer M6
set strap_pitch      5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     4
set scan_enable_fanout 64

# First stages of two-flop synchronizers; the partition has none.
set sync_first_stages {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62
set place_options   {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
