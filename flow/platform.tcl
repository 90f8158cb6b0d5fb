# ============================================================================
# platform.tcl : ASAP7 library, LEF and RC files by corner
# ============================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# The first flavour gives the flops and the clock buffers.
set vt_flavours {LVT RVT SLVT}
set vt_tags     {LVT L RVT R SLVT SL}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
proc corner_libs {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# Macros have a typical view only and are read last, after the cells set the units.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
set site_name     asap7sc7p5t
set tracks_file   $platform_dir/openRoad/make_tracks.tcl
set rc_file       $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules
set tap_master    TAPCELL_ASAP7_75t_R
set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
set port_buffer   BUFx4_ASAP7_75t_R
set hold_buffer   BUFx2_ASAP7_75t_R

# Cells that synthesis and repair leave alone: the smallest sizes crowd the
# pins, DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates
# come only from the scan step and the clock gate wrapper.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
