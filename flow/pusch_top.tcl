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
# Outline fixed at RTL freeze: two rows of four partitions, 3:1, with
# channels of at most 10 um between them and along every edge.
set die_width        801.360
set die_height       267.552
set max_channel      10.0
set aspect_ratio     3.0
set macro_halo       1.08
set macro_orientations {N FS}

# Placement regions. The west channel takes the extractors' datapath, from
# the input word to the link word. The merge reaches this share of a
# partition's width into the spine, and this far above and below it along
# the east edge, as the LLR stream pins do.
set extractor_cells    {*u_extractor.re_word* *u_extractor.g_two_beats.upper_half* *u_extractor.link_word*}
set merge_cells        {u_llr_merge.*}
set east_region_share  0.5
set llr_reach          20.0

# The synchronizers of rst_n stand this far into the spine from the west
# channel, beside the pin, because its path keeps a bound of one period.
set reset_sync_cells   {u_main_reset.* u_main_pclk_reset.*}
set reset_sync_reach   12.0

# Once legal, the datapath registers are held in the west channel, where
# timing repair would otherwise drag a few link registers east.
set kept_in_place      $extractor_cells

# Close views for the layout pictures: the west channel with the extractors
# and the spine's west junction, and the merge in the east channel.
set picture_views {
    west {0 104 60 164}
    east {741.36 104 801.36 164}
}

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
# Each partition draws some 56 mW through the M7 straps over it, and its M6
# supply pins carry the current to the nearest one. At a 10.8 um pitch the
# top's own share of the drop came to 1.9%, against 1.5%.
set top_strap_pitch  5.4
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
set place_density 0.40

# The grant tables and the extractors' control gather where the spine meets
# the first column channel, and crowd its wires unless the placer spreads
# them by the routing estimate.
set place_options {-routability_driven}

# Rows are cut this far round each junction of a column channel with the
# spine.
set junction_reach 8.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Every RE input register needs some 60 ps of hold at SS, because the inputs
# have no minimum delay and count from a tree of about 570 ps with 5% derates
# on both sides. The hold cells give that in one cell where a buffer takes
# three, so hold repair may use them here, and nothing else.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7

# The top's tracks are in its channels alone, and a quarter held back for
# the detailed router left the spine at its junctions short.
set routing_adjustment 0.15
