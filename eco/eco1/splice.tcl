# ============================================================================
# splice.tcl : functional ECO and spare cells on the 1.0 partition layout
# ============================================================================
# Opens the 1.0 final database (start.odb), copies the changed cones of the
# patched synthesis into it (ECO_PATCH, written by eco/eco1/splice.py),
# removes the logic that no longer drives anything, adds the spare cells,
# places the new cells in free sites with every other cell locked, and
# routes only the nets that changed. Writes routed.odb for the timing ECO
# and the finish of the 1.0 flow.

source flow/open.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_corner_stage start

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

source $::env(ECO_PATCH)
source $::env(ECO_SPARES)

# ----------------------------------------------------------------------------
# Layout before the edit
# ----------------------------------------------------------------------------
remove_fillers

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

set cells_before [cell_states]
set pins_before  [net_pins]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "eco: no master $name" }
    return $found
}

# Registers of the layout are named as synthesis escaped them.
proc db_name {name} {
    return [string map {[ {\[} ] {\]}} $name]
}

proc inst {name} {
    set found [[ord::get_db_block] findInst [db_name $name]]
    if {$found eq "NULL"} { set found [[ord::get_db_block] findInst $name] }
    if {$found eq "NULL"} { error "eco: no instance $name in the 1.0 layout" }
    return $found
}

proc net_of_pin {inst_name pin} {
    set iterm [[inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco1_[string map {. _ [ _ ] _ $ _} $inst_name]_$pin"]
        $iterm connect $net
    }
    return $net
}

# An input port drives its port buffer alone; logic hangs on the buffer's
# output.
proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

proc reference {ref} {
    switch -- [lindex $ref 0] {
        net  { return [[ord::get_db_block] findNet [lindex $ref 1]] }
        pin  { return [net_of_pin [lindex $ref 1] [lindex $ref 2]] }
        port { return [net_of_port [lindex $ref 1]] }
        default { error "eco: reference $ref" }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flip-flop of the flavour of a plain one: DFFHQNxN becomes SDFHxN.
proc scan_master {name} {
    regsub {^DFFHQNx(\d+)_} $name {SDFHx\1_} scan
    return $scan
}

# ----------------------------------------------------------------------------
# New registers and cone cells
# ----------------------------------------------------------------------------
set added {}
set scan_en_net [[[inst {u_regs.cfg_rdata[0]$_SDFF_PP0_}] findITerm SE] getNet]
foreach entry $eco_new_registers {
    lassign $entry name cell output
    set new [odb::dbInst_create $block [master [scan_master $cell]] [db_name $name]]
    lappend added $new
    [$new findITerm SE] connect $scan_en_net
    set net [odb::dbNet_create $block "eco1_[string map {. _ [ _ ] _ $ _} $name]_$output"]
    [$new findITerm $output] connect $net
}
foreach entry $eco_cells {
    lassign $entry name cell pins
    lappend added [odb::dbInst_create $block [master $cell] $name]
}
foreach entry $eco_cells {
    lassign $entry name cell pins
    set new [$block findInst $name]
    foreach pin $pins {
        set ref [lrange $pin 1 end]
        if {[lindex $ref 0] eq "net" && [$block findNet [lindex $ref 1]] eq "NULL"} {
            odb::dbNet_create $block [lindex $ref 1]
        }
        [$new findITerm [lindex $pin 0]] connect [reference $ref]
    }
}

# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------
# The clock of a new register is joined after placement, to the leaf of the
# tree nearest to it.
set old_drivers {}
set new_clocked {}
foreach entry $eco_ends {
    lassign $entry name pin kind what
    set iterm [[inst $name] findITerm $pin]
    if {$pin eq "CLK"} {
        if {$kind ne "port" || $what ne "clk"} { error "eco: $name clocked from $kind $what" }
        lappend new_clocked [inst $name]
        continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_drivers $old
    }
    $iterm connect [reference [lrange $entry 2 end]]
}

# ----------------------------------------------------------------------------
# Logic that drives nothing now
# ----------------------------------------------------------------------------
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $iterm} { return 0 }
        }
    }
    return 1
}

set removed {}
set queue [lmap net $old_drivers { $net getName }]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne {}} {
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(SDF|DFF|ICG|fakeram|TIE|TAP)} $master_name] && [drives_nothing $driver]} {
            foreach input [$driver getITerms] {
                set input_net [$input getNet]
                if {$input_net ne "NULL" && ![$input_net isSpecial] && [$input isInputSignal]} {
                    lappend queue [$input_net getName]
                }
            }
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells that it shares a net
# with; cells that share nets only with new ones follow in later passes.
proc neighbours_centre {inst} {
    set xs 0; set ys 0; set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [centre $other_inst] x y
            incr xs $x; incr ys $y; incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set unplaced $added
for {set pass 0} {$pass < 6 && [llength $unplaced] > 0} {incr pass} {
    set later {}
    set found {}
    foreach new $unplaced {
        set point [neighbours_centre $new]
        if {$point eq {}} { lappend later $new; continue }
        lappend found $new $point
    }
    foreach {new point} $found {
        $new setLocation {*}$point
        $new setPlacementStatus PLACED
    }
    set unplaced $later
}
if {[llength $unplaced] > 0} { error "eco: [llength $unplaced] new cells have no placed neighbour" }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_cells [place_spares]
foreach spare $spare_cells { lappend added $spare }

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells_before [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ----------------------------------------------------------------------------
# Clocks and scan of the new registers
# ----------------------------------------------------------------------------
set clock_leaves [clock_leaf_nets]
foreach flop [concat $new_clocked [spare_flops]] {
    [$flop findITerm CLK] connect [nearest_leaf $flop $clock_leaves]
}
stitch_new_registers $new_clocked

# Repair leaves the spares alone
foreach spare $spare_cells { $spare setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
global_route -start_incremental
set changed_cells {}
dict for {name state} [cell_states] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend changed_cells $name
    }
}
set changed_nets [dict create]
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/splice_congestion.rpt

set figures [open $report_dir/splice_figures.rpt w]
puts $figures "cells_added      [llength $added]"
puts $figures "cells_removed    [llength $removed]"
puts $figures "spare_cells      [llength $spare_cells]"
puts $figures "cells_changed    [llength $changed_cells]"
puts $figures "nets_rerouted    [dict size $changed_nets]"
close $figures
set listing [open $report_dir/splice_cells.txt w]
foreach inst $added { puts $listing "added   [$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
foreach name $removed { puts $listing "removed $name" }
close $listing

route_in_detail splice
save_stage routed

# Parasitics as sign-off extracts them
source eco/eco1/signoff_timing.tcl
read_signoff_parasitics $build_dir/eco_timer/splice
read_constraints
read_signoff_spef
report_corners splice
