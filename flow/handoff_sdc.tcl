# ============================================================================
# handoff_sdc.tcl : one mode's constraints of a routed level
# ============================================================================

source flow/open.tcl
source flow/backend.tcl

set corners {SS TT FF}
set ::clock_tree_built 1
read_corner_views
read_db $build_dir/final/final.odb
set_layers

# The port budgets take the register nearest the mean clock arrival as their
# reference pin, so the parasitics are read before the constraints.
read_spef $build_dir/final/final.spef

foreach sdc $::env(MODE_SDC_FILES) { read_sdc $sdc }

set sdc_out $::env(SDC_OUT)
write_sdc -digits 4 $sdc_out

# write_sdc names the driver's library, which exists at SS alone, so the
# name is dropped and the reader finds the cell at its own corner.
set sdc_file [open $sdc_out]
set text [read $sdc_file]
close $sdc_file
regsub -all {(set_driving_cell) -library \S+} $text {\1} text
set sdc_file [open $sdc_out w]
puts -nonewline $sdc_file $text
close $sdc_file
