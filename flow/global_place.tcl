# ============================================================================
# global_place.tcl : port buffers, global placement and scan stitch
# ============================================================================

source flow/open.tcl
open_stage floorplan

buffer_ports -buffer_cell $port_buffer

# Port buffers join the placement region of the cells behind them, so that
# they are placed beside them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} continue
    set inner_pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {[$buffer getGroup] ne "NULL" || [[$buffer getMaster] getName] ne $port_buffer} continue
        set inner_net [[$buffer findITerm $inner_pin] getNet]
        if {$inner_net eq "NULL"} continue
        foreach neighbour [$inner_net getITerms] {
            set group [[$neighbour getInst] getGroup]
            if {$group ne "NULL"} {
                $group addInst $buffer
                break
            }
        }
    }
}

global_placement -timing_driven {*}$place_options -density $place_density

source flow/scan_stitch.tcl
global_connect

# The stitch moved every SI and placed the port buffers of the chains, so the
# placement settles once more around the new links.
global_placement -incremental -density $place_density

# The regions fence global placement only. The legalizer keeps every cell
# out of a region that is not its own, which would leave no room for the
# repair and hold cells beside the input registers, so the groups are
# dissolved once the cells stand.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage global
