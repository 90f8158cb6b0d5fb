# ============================================================================
# pins_from_base.tcl : pin shapes of the base layout on the new outline
# ============================================================================

# West pins keep their shapes. East pins move with the east edge. North and
# south pins keep theirs too, unless the width is scaled, when each is moved
# by the ratio of the widths onto the nearest track, in its base order and
# never closer to its neighbour than in the base.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set shapes {}
set source [open $base_pins_file]
while {[gets $source line] >= 0} {
    if {[string match "# die *" $line]} {
        lassign [lrange $line 2 end] base_x1 base_y1 base_x2 base_y2
        continue
    }
    lappend shapes $line
}
close $source
if {![info exists base_x2]} { error "$base_pins_file gives no base die" }
if {$base_y2 != [$die yMax] || $base_x1 != [$die xMin] || $base_y1 != [$die yMin]} {
    error "the new die differs from the base in more than its east edge"
}
set shift [expr {[$die xMax] - $base_x2}]
set ratio [expr {double([$die xMax] - [$die xMin]) / ($base_x2 - $base_x1)}]

# ----------------------------------------------------------------------------
# New boxes by edge
# ----------------------------------------------------------------------------
proc track_pattern {layer_name} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [$grid getGridPatternX 0] origin count step
    return [list $origin $step]
}

set placed {}
foreach edge {north south} {
    set along [lsort -integer -index 3 [lmap shape $shapes { if {[lindex $shape 1] ne $edge} continue; set shape }]]
    set last [dict create]
    foreach shape $along {
        lassign $shape name edge layer x1 y1 x2 y2
        if {!$scale_edge_pins} {
            lappend placed [list $name $layer $x1 $y1 $x2 $y2]
            continue
        }
        lassign [track_pattern $layer] origin step
        set half [expr {($x2 - $x1) / 2}]
        set center [expr {$x1 + $half}]
        set new_center [expr {$origin + round(($center * $ratio - $origin) / double($step)) * $step}]
        if {[dict exists $last $layer]} {
            lassign [dict get $last $layer] base_center previous
            set new_center [expr {max($new_center, $previous + min($center - $base_center, 2 * $step))}]
        }
        dict set last $layer [list $center $new_center]
        lappend placed [list $name $layer [expr {$new_center - $half}] $y1 [expr {$new_center + $half}] $y2]
    }
}
foreach shape $shapes {
    lassign $shape name edge layer x1 y1 x2 y2
    switch $edge {
        west  { lappend placed [list $name $layer $x1 $y1 $x2 $y2] }
        east  { lappend placed [list $name $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2] }
    }
}

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
foreach shape $placed {
    lassign $shape name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "the netlist has no port $name" }
    if {$x1 < [$die xMin] || $x2 > [$die xMax]} { error "pin $name falls off the die" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin in the base" }
}
puts [format "pins: %d shapes from the base, east edge moved by %.3f um" [llength $placed] [expr {double($shift) / [$tech getDbUnitsPerMicron]}]]
