# ============================================================================
# eco.tcl : timing repair on the routed layout
# ============================================================================

source flow/open.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_corner_stage routed

set block [ord::get_db_block]
set report_dir $build_dir/reports

extract_parasitics -ext_model_file $rcx_rules -for_timing
read_constraints
report_corners eco_start

# ----------------------------------------------------------------------------
# Layout before the edit
# ----------------------------------------------------------------------------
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
# Repair
# ----------------------------------------------------------------------------
# Each repair runs only where its margin is missed. Cells that stay are left
# where they stand, so that only the new and resized ones disturb the
# routing. Sign-off's extraction read hold about 5 ps worse than the
# router's, so hold keeps a margin of twice that.
set setup_margin 5
set hold_margin  10
global_route -start_incremental
if {[worst_slack -max -corner SS] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}
if {[worst_slack -min -corner FF] < $hold_margin} {
    repair_hold $hold_margin -skip_cell_moves
}

# Hold repair can leave a few ends in every round (RSZ-0064). Each gets a
# buffer of its own in front of the pin.
set hold_ends [find_timing_paths -path_delay min -corner FF -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
set count 0
foreach path_end $hold_ends {
    set pin [get_full_name [$path_end pin]]
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
}
puts "eco: $count hold ends buffered by hand"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# A net whose pins were added, removed, moved or resized loses its wires and
# is routed again.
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
puts "eco: [llength $changed_cells] cells changed, [dict size $changed_nets] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Where nothing changed, the router only checks the layout again.
route_in_detail eco

save_stage eco

extract_parasitics -ext_model_file $rcx_rules -for_timing
read_constraints
report_corners eco
