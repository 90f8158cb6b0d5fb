# ============================================================================
# scan_kept.tcl : scan chains kept from the base netlist
# ============================================================================

# The base netlist arrives stitched. Stitching again by the new locations
# would change its scan connections, so the chains are only checked here.
set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} { error "[$inst getName] is on no scan chain" }
    incr flops
}
for {set index 0} {$index < $scan_chains} {incr index} {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} { error "scan_out\[$index\] is missing or unconnected" }
}
puts "scan: $flops flip-flops on the base's $scan_chains chains"
