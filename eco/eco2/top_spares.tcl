# ============================================================================
# top_spares.tcl : spare cells on a release 1.1 top layout
# ============================================================================
# Opens the 1.1 top's final database (start.odb), places clusters of spare
# cells in free sites over the top's own logic, ties their inputs low, hangs
# each spare flop on the nearest leaf of the free-running clock tree, and
# routes only the nets that changed. Every other cell stays where it is.
# Writes eco.odb for the finish stage of the flow, and in reports/ the ECO
# figures, the spare cells and the distance from the top's registers to the
# nearest cluster.

source flow/open.tcl
source flow/backend.tcl
set ::clock_tree_built 1

open_corner_stage start
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The partition's spare mix (release 1.1), about 0.5% of the top's own
# placed cells. Most clusters go over the units named here, in proportion
# to their registers and one at least each; the rest go to the registers
# farthest from any cluster, which stand along the long link channels.
set spare_share   0.005
set spare_mix     {nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx1 2 buf BUFx2 1 ao22 AO22x1 1}
set spare_flop    SDFHx1
set spare_flavour R
set unit_share    0.7
set spare_units {
    extractors     {g_carrier*.u_extractor.*}
    grant_tables   {u_grant_table.*}
    register_bus   {u_cfg_fabric.* u_apb_bridge.*}
    merge          {u_llr_merge.*}
}
set free_clock    clk

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "eco: no master $name" }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} { return 0 }
    return [expr {![string match TAPCELL* [$master getName]]}]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy farthest point: adds take points of the group to the centres,
# each the group member farthest from every centre so far. With no centre
# yet, the first is the member nearest the group's median.
proc farthest_points {group centres take} {
    set chosen {}
    if {[llength $group] == 0 || $take <= 0} { return $chosen }
    if {[llength $centres] == 0} {
        set xs [lsort -integer [lmap point $group { lindex $point 0 }]]
        set ys [lsort -integer [lmap point $group { lindex $point 1 }]]
        set median [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
        set best {}; set best_distance 1e18
        foreach point $group {
            set d [distance $point $median]
            if {$d < $best_distance} { set best $point; set best_distance $d }
        }
        lappend centres $best
        lappend chosen $best
    }
    set nearest [lmap point $group {
        set d 1e18
        foreach centre $centres { set d [expr {min($d, [distance $point $centre])}] }
        set d
    }]
    while {[llength $chosen] < $take} {
        set pick -1; set pick_distance -1
        for {set i 0} {$i < [llength $group]} {incr i} {
            if {[lindex $nearest $i] > $pick_distance} { set pick $i; set pick_distance [lindex $nearest $i] }
        }
        set centre [lindex $group $pick]
        lappend chosen $centre
        for {set i 0} {$i < [llength $group]} {incr i} {
            set d [distance [lindex $group $i] $centre]
            if {$d < [lindex $nearest $i]} { lset nearest $i $d }
        }
    }
    return $chosen
}

# The points inside the box of the middle 80% in x and in y, so that the
# few registers of a unit that stand apart draw no cluster
proc middle_points {points} {
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set n [llength $points]
    set low [expr {$n / 10}]; set high [expr {$n - 1 - $n / 10}]
    set x0 [lindex $xs $low]; set x1 [lindex $xs $high]
    set y0 [lindex $ys $low]; set y1 [lindex $ys $high]
    set kept {}
    foreach point $points {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend kept $point }
    }
    return $kept
}

# Channel or edge strip of a point, by the partitions around it
proc place_name {point} {
    global partition_boxes
    lassign $point x y
    set west 0; set east 0; set south 0; set north 0
    set columns {}; set rows {}
    foreach box $partition_boxes {
        lassign $box x0 y0 x1 y1
        lappend columns [list $x0 $x1]; lappend rows [list $y0 $y1]
    }
    set columns [lsort -unique -integer -index 0 $columns]
    set rows    [lsort -unique -integer -index 0 $rows]
    set column -1
    for {set i 0} {$i < [llength $columns]} {incr i} {
        lassign [lindex $columns $i] x0 x1
        if {$x >= $x0 && $x <= $x1} { set column $i }
    }
    set row -1
    for {set i 0} {$i < [llength $rows]} {incr i} {
        lassign [lindex $rows $i] y0 y1
        if {$y >= $y0 && $y <= $y1} { set row $i }
    }
    if {$column < 0} {
        if {$x < [lindex $columns 0 0]} { return "west channel" }
        if {$x > [lindex $columns end 1]} { return "east channel" }
        for {set i 1} {$i < [llength $columns]} {incr i} {
            if {$x < [lindex $columns $i 0]} { return "channel between columns [expr {$i - 1}] and $i" }
        }
    }
    if {$row < 0} {
        if {$y < [lindex $rows 0 0]} { return "south edge channel" }
        if {$y > [lindex $rows end 1]} { return "north edge channel" }
        return "spine"
    }
    return "over a partition"
}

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

set partition_boxes {}
set register_points {}
set register_names {}
set logic_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match pusch_carrier [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {![is_logic $inst]} continue
    incr logic_count
    if {[is_register $inst]} {
        lappend register_points [centre $inst]
        lappend register_names [$inst getName]
    }
}
if {[llength $partition_boxes] == 0} { error "eco: no partition in the top's layout" }

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------
set per_cluster 0
foreach {kind cell count} $spare_mix { incr per_cluster $count }
set wanted   [expr {round($logic_count * $spare_share)}]
set clusters [expr {int(ceil(double($wanted) / ($per_cluster + 1.5)))}]

# Registers of each named unit
set unit_points [dict create]
set unit_total 0
dict for {unit patterns} $spare_units {
    set points {}
    foreach name $register_names point $register_points {
        if {[matches $name $patterns]} { lappend points $point }
    }
    if {[llength $points] == 0} { error "eco: no register of $unit ($patterns)" }
    set count [llength $points]
    set points [middle_points $points]
    dict set unit_points $unit $points
    puts "eco: $unit, [llength $points] of $count registers in its middle box"
    incr unit_total [llength $points]
}

# Clusters a unit: one each, the rest by register count
set over_units [expr {max([dict size $spare_units], round($clusters * $unit_share))}]
set unit_take [dict create]
set given 0
dict for {unit points} $unit_points {
    dict set unit_take $unit 1
    incr given
}
set rest [expr {$over_units - $given}]
set shares {}
dict for {unit points} $unit_points {
    lappend shares [list $unit [expr {double([llength $points]) * $rest / $unit_total}]]
}
foreach share $shares {
    lassign $share unit amount
    dict incr unit_take $unit [expr {int($amount)}]
    incr given [expr {int($amount)}]
}
# what rounding left, to the largest remainders
foreach share [lsort -real -decreasing -index 1 [lmap share $shares {
        list [lindex $share 0] [expr {[lindex $share 1] - int([lindex $share 1])}] }]] {
    if {$given >= $over_units} break
    dict incr unit_take [lindex $share 0]
    incr given
}

set centres {}
set centre_units {}
dict for {unit points} $unit_points {
    foreach point [farthest_points $points {} [dict get $unit_take $unit]] {
        lappend centres $point
        lappend centre_units $unit
    }
}
foreach point [farthest_points $register_points $centres [expr {$clusters - [llength $centres]}]] {
    lappend centres $point
    lappend centre_units links
}
puts "eco: $logic_count own cells, $clusters spare clusters, $over_units over the named units"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Nets that a buffer of the tree drives into register clock pins, where the
# buffers above lead back to the free-running clock's port through buffers
# and inverters alone.
proc clock_root_is_free {net} {
    global free_clock
    for {set seen 0} {$seen < 64} {incr seen} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [expr {[lsearch -exact [lmap port $ports { $port getName }] $free_clock] >= 0}]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {}} { return 0 }
        set name [[$driver getMaster] getName]
        if {![string match BUF* $name] && ![string match INV* $name]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

proc clock_leaf_nets {} {
    set leaves {}
    set done [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {![clock_root_is_free $net]} continue
        lappend leaves [list $net {*}[centre $driver]]
    }
    if {[llength $leaves] == 0} { error "eco: no leaf of the free-running clock" }
    return $leaves
}

set clock_leaves [clock_leaf_nets]

# Half the clusters get a flop, as in the partition's mix: those nearest a
# leaf, so that no leaf net runs far along a channel
proc leaf_distance {point} {
    global clock_leaves
    set best 1e18
    foreach leaf $clock_leaves {
        set best [expr {min($best, [distance $point [lrange $leaf 1 2]])}]
    }
    return $best
}
set by_leaf {}
for {set i 0} {$i < [llength $centres]} {incr i} {
    lappend by_leaf [list $i [leaf_distance [lindex $centres $i]]]
}
set flop_clusters [lmap entry [lrange [lsort -real -index 1 $by_leaf] 0 [expr {([llength $centres] + 1) / 2 - 1}]] {
    lindex $entry 0
}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_cells {}
set spare_flops {}
set cluster_members {}
set index 0
foreach point $centres {
    lassign $point x y
    set tag [format "spare_%02d" $index]
    set tie [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_$spare_flavour] ${tag}_tielo]
    set low [odb::dbNet_create $block ${tag}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {kind cell count} $spare_mix {
        for {set i 0} {$i < $count} {incr i} {
            lappend members [odb::dbInst_create $block [master ${cell}_ASAP7_75t_$spare_flavour] ${tag}_${kind}_$i]
        }
    }
    if {[lsearch -exact $flop_clusters $index] >= 0} {
        set flop [odb::dbInst_create $block [master ${spare_flop}_ASAP7_75t_$spare_flavour] ${tag}_sdfh_0]
        lappend members $flop
        lappend spare_flops $flop
    }
    foreach member $members {
        foreach iterm [$member getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { $iterm connect $low }
        }
        $member setLocation [expr {$x - [[$member getMaster] getWidth] / 2}] $y
        $member setPlacementStatus PLACED
        lappend spare_cells $member
    }
    lappend cluster_members $members
    incr index
}
puts "eco: [llength $spare_cells] spare cells in $index clusters ([llength $spare_flops] flops)"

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
# Spare flops on their leaves
# ----------------------------------------------------------------------------
set leaf_listing {}
foreach flop $spare_flops {
    set best {}; set best_distance 1e18
    foreach leaf $clock_leaves {
        lassign $leaf net lx ly
        set d [distance [centre $flop] [list $lx $ly]]
        if {$d < $best_distance} { set best $net; set best_distance $d }
    }
    [$flop findITerm CLK] connect $best
    lappend leaf_listing [list [$flop getName] [$best getName] [expr {double($best_distance) / $units}]]
}

# Repair leaves the spares alone
foreach spare $spare_cells { $spare setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
global_route -start_incremental

set added {}
set moved {}
set resized {}
dict for {name state} [cell_states] {
    if {![dict exists $cells_before $name]} { lappend added $name; continue }
    lassign [dict get $cells_before $name] master location orient
    if {[lindex $state 0] ne $master} { lappend resized $name }
    if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} { lappend moved $name }
}
set removed {}
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}

set changed_nets [dict create]
foreach name [concat $added $moved $resized] {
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
global_route -end_incremental -congestion_report_file $report_dir/spares_congestion.rpt

route_in_detail spares

# The 1.1 database was read from its DEF and holds no supply rules, so the
# finish's global_connect would leave fill and spares off the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set figures [open $report_dir/spares_figures.rpt w]
puts $figures "own_cells        $logic_count"
puts $figures "spare_clusters   $index"
puts $figures "spare_cells      [llength $spare_cells]"
puts $figures "spare_flops      [llength $spare_flops]"
puts $figures [format "spare_share_pct  %.2f" [expr {100.0 * [llength $spare_cells] / $logic_count}]]
puts $figures "cells_added      [llength $added]"
puts $figures "cells_removed    [llength $removed]"
puts $figures "cells_resized    [llength $resized]"
puts $figures "cells_moved      [llength $moved]"
puts $figures "nets_rerouted    [dict size $changed_nets]"

# Cluster places after legalizing, and the farthest register
set cluster_centres {}
set listing [open $report_dir/spares_cells.txt w]
puts $listing "# cluster unit place x_um y_um : cell master x_um y_um"
for {set i 0} {$i < $index} {incr i} {
    set xs 0; set ys 0
    set members [lindex $cluster_members $i]
    foreach member $members { lassign [centre $member] x y; incr xs $x; incr ys $y }
    set point [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
    lappend cluster_centres $point
    set where [place_name $point]
    foreach member $members {
        lassign [centre $member] x y
        puts $listing [format "%s %s {%s} %.3f %.3f : %s %s %.3f %.3f" [format spare_%02d $i] \
            [lindex $centre_units $i] $where [expr {double([lindex $point 0]) / $units}] \
            [expr {double([lindex $point 1]) / $units}] [$member getName] [[$member getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
}
close $listing

set farthest {}; set farthest_distance -1
foreach name $register_names point $register_points {
    set d 1e18
    foreach centre $cluster_centres { set d [expr {min($d, [distance $point $centre])}] }
    if {$d > $farthest_distance} { set farthest $name; set farthest_distance $d }
}
puts $figures [format "farthest_register_um %.1f" [expr {double($farthest_distance) / $units}]]
puts $figures "farthest_register    $farthest"
close $figures

set leaves [open $report_dir/spares_clock_leaves.txt w]
foreach entry $leaf_listing {
    puts $leaves [format "%s %s %.1f" {*}$entry]
}
close $leaves
puts "eco: spare figures in $report_dir/spares_figures.rpt"
