# ============================================================================
# flat_design.tcl : the block across the hierarchy, for one corner and mode
# ============================================================================
# Sourced by flat_timing.tcl and clock_arrivals.tcl after they have checked
# the environment that both share (flat_timing.tcl names it). Reads the top's
# final netlist with the partition's final netlist in place of its timing
# view, the top's parasitics and the partition's parasitics once for each
# copy, then the top's constraints. Expects proc fail, and the variables
# corner and block.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# One corner a session: the cells' libraries first, since the first sets the
# units, then the SRAMs' typical views.
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set copies [get_cells -hierarchical -filter "ref_name == $block"]
if {[llength $copies] == 0} { fail "no instance of $block in the top" }

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The constraints set the port budgets against the mean clock arrival at the
# registers as they are read, so the wires are read first: read without them,
# the budgets would count from an unloaded tree. The parasitics are read again
# after the constraints, since a load that the constraints set is timed
# wrongly until then. The clock trees are built, so the clocks propagate. The
# SRAMs have a typical view only and take the partition's own doubled derate.
proc read_parasitics {} {
    global copies
    read_spef $::env(FLAT_TOP_SPEF)
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
    }
}
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) { read_sdc $sdc }
set sram_cells [get_lib_cells -quiet [lmap master $macro_masters { string cat */ $master }]]
if {[llength $sram_cells] == 0} { fail "no SRAM library cell found for the derate" }
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
read_parasitics
