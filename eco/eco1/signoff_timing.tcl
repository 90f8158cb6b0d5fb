# ============================================================================
# signoff_timing.tcl : parasitics and constraints read as at sign-off
# ============================================================================
# Sourced after flow/platform.tcl and flow/backend.tcl. A session calls
# read_corner_views, read_db, read_signoff_parasitics and then
# read_signoff_constraints.

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The layout tool's own extraction gives the clock tree less delay than the
# sign-off extractor, which left hold at FF up to 8 ps optimistic on the 1.0
# tops. The session's layout is therefore written as DEF and extracted by
# OpenROAD with sign-off's rules and cut resistances (eco/eco1/extract.tcl).
# A SPEF given by name is read as it is.
proc read_signoff_parasitics {work_dir {spef ""}} {
    global signoff_spef
    if {$spef eq ""} {
        file mkdir $work_dir
        set spef $work_dir/signoff.spef
        write_def $work_dir/signoff.def
        set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
        set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
        exec env EXTRACT_DEF=$work_dir/signoff.def EXTRACT_LEFS=$block_lefs EXTRACT_SPEF=$spef \
            openroad -no_splash -no_init -threads $threads -exit eco/eco1/extract.tcl \
            > $work_dir/extract.log 2>@1
    }
    set signoff_spef $spef
    read_signoff_spef
    return $spef
}

# Every corner of the session gets the one SPEF, because ASAP7 has a single
# set of extraction rules.
proc read_signoff_spef {} {
    global corners signoff_spef
    foreach corner $corners { read_spef -corner $corner $signoff_spef }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Mode func or shift sets case analysis on scan_en and test_mode as sign-off
# does. An empty mode leaves them free, as the flow times them.
proc read_signoff_constraints {{mode func}} {
    if {$mode ne ""} {
        set ::SIGNOFF_MODE $mode
        set ::env(SIGNOFF_MODE) $mode
    }
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
    set_operating_conditions -analysis_type on_chip_variation

    # The port budgets take their reference register from the clock
    # arrivals, which keep each net's reduced model once asked for. Read
    # the parasitics again so that the SDC's loads reach them.
    read_signoff_spef
}
