# ============================================================================
# extract.tcl : parasitics of a DEF as sign-off extracts them
# ============================================================================

source flow/platform.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $::env(EXTRACT_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance, so a DEF read afresh would
# be extracted with ideal vias. They take the values of the platform's RC
# script in ohms, and V9, which it leaves out, takes those of V8.
set rc_script [read [set handle [open $rc_file]]][close $handle]
set tech [ord::get_db_tech]
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $rc_script] {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
