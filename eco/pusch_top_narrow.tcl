# ============================================================================
# pusch_top_narrow.tcl : narrowed top settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 38 steps of 0.432 um off the base's east edge, taken from the channels
# alone, so that the signed-off partition is placed unchanged. Channels west
# to east are 8.208, 8.478, 2.430, 2.430 and 5.886 um. The east channel
# keeps a VDD and a VSS strap of the M7 pattern clear of the last halo,
# because a narrower one made the grid add an M7 strap off the pattern.
set die_width          784.944
set column_x           {8.208 206.064 397.872 589.680}
set wire_only_channels {1 2}

set picture_views {
    west {0 104 60 164}
    east {724.944 104 784.944 164}
}
