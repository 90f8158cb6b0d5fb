# ============================================================================
# pusch_top.tcl : top settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two rows of four partitions, carrier 4 r + c in row r (north row 0) and
# column c. The north row is mirrored (MX), so every partition's north edge
# faces the spine.
set partition_master pusch_carrier
set partition_names  {g_carrier[%d].u_carrier}
set row_channel      10.0
set max_channel      10.0
set aspect_ratio     3.0
set macro_halo       1.08
set macro_orientations {N FS}

# Register regions, reaching this share of a partition's width into the row
# channels.
set input_register_cells {*u_extractor.re_word*}
set extractor_cells    {*u_extractor.*}
set merge_cells        {u_llr_merge.*}
set west_region_share  0.5
set east_region_share  0.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set pin_sides {
    left           {re* clk rst_n}
    right          {llr_*}
    bottom_west_half {apb_* pclk presetn scan_* test_mode}
}
set north_to_south {re0_* re1_* re2_* re3_* re4_* re5_* re6_* re7_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer M7
set strap_pitch      5.4
set top_strap_pitch  10.8
set top_strap_width  0.544

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        8
set scan_enable_fanout 64

# First stages of the reset and signal synchronizers.
set sync_first_stages *.stage1*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.55

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7
