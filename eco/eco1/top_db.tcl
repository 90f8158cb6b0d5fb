# ============================================================================
# top_db.tcl : a 1.0 top's layout bound to the release 1.1 partition
# ============================================================================
# Reads the 1.0 top's final DEF with the ECO partition's abstract in place
# of the 1.0 partition's and writes the 1.1 top's database (OUT_DB). Nothing
# in the top's layout changes, so its DEF, netlist and parasitics stay the
# 1.0 files. Run with TOP_DEF, BLOCK_LEFS and OUT_DB, by the layout tool for
# the flow's own steps and by OpenROAD for the sign-off command, which reads
# only OpenROAD's database schema.

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] { read_lef $lef }
read_def $::env(TOP_DEF)
write_db $::env(OUT_DB)
