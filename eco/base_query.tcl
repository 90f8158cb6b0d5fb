# ============================================================================
# base_query.tcl : netlist and pin shapes of the base top
# ============================================================================

source flow/platform.tcl

foreach lib [corner_libs SS] { read_liberty $lib }
foreach lib $::env(BLOCK_LIBS_SS) { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(BASE_DB)

set block [ord::get_db_block]
set out_dir $::env(BASE_QUERY_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Pin shapes by edge
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set pins [open $out_dir/pins.txt w]
puts $pins "# die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {$x1 == [$die xMin]} {
                set edge west
            } elseif {$x2 == [$die xMax]} {
                set edge east
            } elseif {$y1 == [$die yMin]} {
                set edge south
            } elseif {$y2 == [$die yMax]} {
                set edge north
            } else {
                error "pin [$bterm getName] is on no edge"
            }
            puts $pins [list [$bterm getName] $edge [[$box getTechLayer] getName] $x1 $y1 $x2 $y2]
            incr count
        }
    }
}
close $pins
puts "base query: $count pin shapes"

# ----------------------------------------------------------------------------
# Netlist without layout cells
# ----------------------------------------------------------------------------
# Taps and fill go, and so do the buffers of the tree, of repair and of hold,
# which the narrowed layout adds again for its own wires.
set physical 0
foreach inst [$block getInsts] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [[$inst getMaster] getType]]} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
puts "base query: $physical tap and fill cells removed"

remove_buffers

set buffers 0
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
        incr buffers
    }
}
puts "base query: $buffers buffers kept where they drive or load a port"

write_verilog $out_dir/netlist.v
