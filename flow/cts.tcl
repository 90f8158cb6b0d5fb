# ============================================================================
# cts.tcl : clock tree and timing repair behind it
# ============================================================================

source flow/open.tcl
source flow/backend.tcl
open_corner_stage placed

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that feed them. Their clock pins leave the net
# now and join a leaf of the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the
# tree is routed on (19 ohm/um), and the tree builder sizes by it.
set_wire_rc -clock -layer M5

# The skew bound keeps the builder from trading skew for slack, which would
# break the port budgets and the partition's balance at the top. OpenROAD's
# tree command takes no such bound; the tool hook, where one is loaded, adds
# it (open.tcl).
set clock_buffers  {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root     BUFx16f_ASAP7_75t_L
set clock_max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root {*}[tree_skew_options $clock_max_skew]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes a buffer of its own beside the leaf buffer nearest to it,
# fed from the same net, so that it is clocked with the registers around it.
# An SRAM clock pin loads as much as some sixty flip-flops, so it would slow
# the edge of a shared leaf past the clock slew limit.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$iterm isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
foreach pair $sram_clocks {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [register_leaves $root] {
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf of [$root getName] for [[$iterm getInst] getName]" }

    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    $iterm connect $feed
    set sram [[$iterm getInst] getName]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $sram/[[$iterm getMTerm] getName]] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name sram_clock_buffer_$count -net_name sram_clock_net_$count
    puts [format "cts: %s clocked beside %s from %s" $sram [$leaf_buffer getName] [$feed getName]]
    incr count
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------
# Reading the constraints again moves the port budgets onto the tree's mean
# arrival. They measure it as they are read, so the tree's wires are
# estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_cts -out_file $report_dir/cts_tree.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_corners cts_built

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# fakeram inputs need about 50 ps of hold at every corner. The keep-outs at
# the macro pins leave room for the buffers. Both margins cover routing.
set setup_margin 10
set hold_margin  15
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners cts

save_stage cts
