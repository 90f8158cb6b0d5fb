# ============================================================================
# ci_check.tcl : constraints, macros and supplies after global placement
# ============================================================================

source flow/open.tcl

read_views SS
read_db $build_dir/global.odb
set_layers

set failures 0
proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "check $name: FAIL"
        foreach problem [lrange $problems 0 19] { puts "  $problem" }
    } else {
        puts "check $name: pass"
    }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
set problems {}
foreach sdc $::env(SDC_FILES) {
    with_output_to_variable text { read_sdc $sdc }
    foreach line [split $text \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} { lappend problems "$sdc: $line" }
    }
}
verdict constraints_match $problems
source $rc_file

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set problems [lmap line [split [string trim $text] \n] { if {$line eq ""} continue; set line }]
verdict unconstrained_endpoints $problems

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend problems "$name is turned ([$inst getOrient])"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict macros $problems

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend problems "$net: $message" }
}
verdict supplies $problems

if {$failures} { error "$failures checks failed" }
