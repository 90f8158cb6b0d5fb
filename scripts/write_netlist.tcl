# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout stage
# ============================================================================

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Copy without the stripped ports
# The nets stay as inner wires, so the cells that drove the ports remain.
if {[info exists ::env(NETLIST_STRIPPED)]} {
    set stripped {}
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(STRIP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                lappend stripped $bterm
                break
            }
        }
    }
    if {[llength $stripped] == 0} {
        error "no port of [$block getName] matches $::env(STRIP_PORTS)"
    }
    foreach bterm $stripped {
        odb::dbBTerm_destroy $bterm
    }
    write_verilog -remove_cells $physical $::env(NETLIST_STRIPPED)
    puts "write_netlist: [llength $stripped] ports left out of $::env(NETLIST_STRIPPED)"
}
