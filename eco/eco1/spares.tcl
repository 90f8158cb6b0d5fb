# ============================================================================
# spares.tcl : spare cells, clock leaves and scan stitching for the ECO
# ============================================================================
# Sourced by eco/eco1/splice.tcl.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of a standard mix on a regular grid over the free core, at twice
# the density over the combiner, LLR and sequencer logic. Each cluster has
# its own tie cell, which holds every spare input low. The flops stay out of
# the scan chains and take the nearest leaf of the clock tree.
set spare_share    0.005
set spare_mix      {nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx1 2 buf BUFx2 1 ao22 AO22x1 1}
set spare_flop     SDFHx1
set spare_flavour  R
set spare_regions  {u_llr_path.u_combiner.* u_llr_path.u_llr_unit.* u_sequencer.*}
set spare_pitch_um 16.2

proc spare_flops {} {
    global spare_flop_insts
    if {![info exists spare_flop_insts]} { return {} }
    return $spare_flop_insts
}

proc logic_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        if {[string match TAPCELL* [$master getName]]} continue
        incr count
    }
    return $count
}

# Bounding box of the registers of a unit, in database units
proc unit_box {pattern} {
    set xs {}; set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [centre $inst] x y
        lappend xs $x; lappend ys $y
    }
    if {[llength $xs] == 0} { error "eco: no cell matches $pattern" }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    # the middle 80% of the cells, so that a few far cells don't stretch it
    set n [llength $xs]
    set low [expr {$n / 10}]; set high [expr {$n - 1 - $n / 10}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc on_macro {x y margin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
            && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} { return 1 }
    }
    return 0
}

proc spare_points {pitch boxes} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin [expr {round(3.0 * $units)}]
    set points {}
    set row 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        set column 0
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            incr column
            if {[on_macro $x $y $margin]} continue
            set near 0
            foreach box $boxes { if {[inside $x $y $box]} { set near 1 } }
            if {$near || (($row + $column) % 2 == 0)} { lappend points [list $x $y $near] }
        }
        incr row
    }
    return $points
}

# Points spaced evenly through a group, none twice
proc spread {group take} {
    set chosen {}
    if {$take <= 0} { return $chosen }
    set stride [expr {double([llength $group]) / $take}]
    for {set i 0} {$i < $take} {incr i} {
        lappend chosen [lindex $group [expr {int($i * $stride)}]]
    }
    return $chosen
}

proc place_spares {} {
    global spare_share spare_mix spare_flop spare_flavour spare_regions spare_pitch_um spare_flop_insts
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set boxes [lmap pattern $spare_regions { unit_box $pattern }]

    set per_cluster 0
    foreach {kind cell count} $spare_mix { incr per_cluster $count }
    set wanted [expr {round([logic_cell_count] * $spare_share)}]
    set clusters [expr {int(ceil(double($wanted) / ($per_cluster + 1.5)))}]

    # Two thirds of the clusters over the named units where the grid has the
    # points; the pitch shrinks until it has a point for every cluster.
    set pitch_um $spare_pitch_um
    while 1 {
        set points [spare_points [expr {round($pitch_um * $units)}] $boxes]
        set near_points [lsearch -all -inline -index 2 $points 1]
        set far_points  [lsearch -all -inline -index 2 $points 0]
        set take_near [expr {min([llength $near_points], ($clusters * 2 + 2) / 3)}]
        set take_far  [expr {$clusters - $take_near}]
        if {$take_far > [llength $far_points]} {
            set take_far [llength $far_points]
            set take_near [expr {$clusters - $take_far}]
        }
        if {$take_near <= [llength $near_points]} break
        set pitch_um [expr {$pitch_um * 0.9}]
        if {$pitch_um < 4.0} { error "eco: no grid for $clusters spare clusters" }
    }
    set chosen [concat [spread $near_points $take_near] [spread $far_points $take_far]]
    puts [format "eco: spare grid at %.1f um, %d of %d clusters over the named units" $pitch_um $take_near $clusters]

    set spares {}
    set spare_flop_insts {}
    set index 0
    foreach point $chosen {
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
        if {$index % 2 == 0} {
            set flop [odb::dbInst_create $block [master ${spare_flop}_ASAP7_75t_$spare_flavour] ${tag}_sdfh_0]
            lappend members $flop
            lappend spare_flop_insts $flop
        }
        foreach member $members {
            foreach iterm [$member getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { $iterm connect $low }
            }
            $member setLocation $x $y
            $member setPlacementStatus PLACED
            lappend spares $member
        }
        incr index
    }
    puts "eco: [llength $spares] spare cells in $index clusters ([llength $spare_flop_insts] flops)"
    return $spares
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Nets that a buffer of the tree drives into register clock pins, on the
# free-running clock (no clock gate above them), with the buffer's place.
proc clock_root_is_free {net} {
    set seen 0
    while {$seen < 64} {
        incr seen
        if {[llength [$net getBTerms]] > 0} { return 1 }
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
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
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

proc nearest_leaf {inst leaves} {
    lassign [centre $inst] x y
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new registers go into the chain link nearest to them: between a flop
# and the flop whose scan input it drives.
proc stitch_new_registers {flops} {
    if {[llength $flops] == 0} return
    set block [ord::get_db_block]
    set xs 0; set ys 0
    foreach flop $flops { lassign [centre $flop] x y; incr xs $x; incr ys $y }
    set cx [expr {$xs / [llength $flops]}]; set cy [expr {$ys / [llength $flops]}]
    set new_names [lmap flop $flops { $flop getName }]

    set best {}
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[lsearch -exact $new_names [$inst getName]] >= 0 || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] ne "SI"} continue
            lassign [centre $inst] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best_distance} { set best [list $inst $load]; set best_distance $distance }
        }
    }
    if {$best eq {}} { error "eco: no scan link near the new registers" }
    lassign $best from to_pin

    # Nearest neighbour order from the link's start
    set order {}
    set left $flops
    set current $from
    while {[llength $left] > 0} {
        lassign [centre $current] x y
        set pick 0; set pick_distance 1e18
        for {set i 0} {$i < [llength $left]} {incr i} {
            lassign [centre [lindex $left $i]] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $pick_distance} { set pick $i; set pick_distance $distance }
        }
        set current [lindex $left $pick]
        lappend order $current
        set left [lreplace $left $pick $pick]
    }

    set previous [[$from findITerm QN] getNet]
    $to_pin disconnect
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $to_pin connect $previous
    puts "eco: [llength $order] registers stitched after [$from getName] ahead of [[$to_pin getInst] getName]"
}
