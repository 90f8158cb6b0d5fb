# ============================================================================
# scan_stitch.tcl : stitch the scan flip-flops into chains by location
# ============================================================================

# Chain i runs from scan_in[i] to scan_out[i]. SDFH drives QN only, so the
# chains invert at every stage.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_repeater {inst}  { regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName] }

# The driver of a net behind buffers and inverters: a port name or an iterm.
proc source_of {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {none {}} }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list iterm $driver] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
        if {$net eq "NULL"} { return {none {}} }
    }
}

# The clock port that reaches a flip-flop, through repeaters and clock gates.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [source_of $net] kind what
        if {$kind eq "port"} { return $what }
        if {$kind ne "iterm"} break
        set driver_inst [$what getInst]
        if {![string match ICG* [[$driver_inst getMaster] getName]]} break
        set net [[$driver_inst findITerm CLK] getNet]
    }
    return unknown
}

# ----------------------------------------------------------------------------
# Flip-flops, domains and synchronizers
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { error "[$inst getName] is stitched already" }
    lappend flops $inst
    set domain($inst) [clock_domain $inst]
}

# The first stage of each synchronizer is followed in its chain by its second
# stage, so that no chain ends on it and it feeds no other scan input.
set follower [dict create]
set second_stage [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {![string match $sync_first_stages $name]} continue
    set partner [$block findInst [string map {stage1 stage2} $name]]
    if {$partner eq "NULL"} { error "no second stage for synchronizer stage $name" }
    dict set follower $inst $partner
    dict set second_stage $partner 1
}
puts "scan stitch: [llength $flops] flip-flops, [dict size $follower] synchronizer pairs"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Columns of equal width, walked down and up in turn, keep each chain in one
# part of the die and its links short. Within a column the walk sweeps bands
# ten rows high from side to side, so that it crosses the edge of a channel
# once a band, not at every flip-flop.
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]] core_left core_right
set core_bottom [[$block getCoreArea] yMin]
set columns [expr {4 * $scan_chains}]
set column_width [expr {double($core_right - $core_left) / $columns}]
set band_height [expr {10 * [[[lindex $flops 0] getMaster] getHeight]}]
set keyed {}
foreach inst $flops {
    if {[dict exists $second_stage $inst]} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - $core_left) / $column_width))}]
    set band [expr {($y - $core_bottom) / $band_height}]
    set band_key [expr {$column % 2 ? $band : -$band}]
    set across [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $column $band_key $across [$inst getName] $inst]
}
set domain_size [dict create]
foreach inst $flops { dict incr domain_size $domain($inst) }
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]
set main_order {}
set other_order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {
    set inst [lindex $item 4]
    set unit [list $inst]
    if {[dict exists $follower $inst]} { lappend unit [dict get $follower $inst] }
    if {$domain($inst) eq $main_domain} { lappend main_order {*}$unit } else { lappend other_order {*}$unit }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Equal lengths within one, cut only where no synchronizer pair would part.
# The flip-flops of the other clock domains go into the middle of one chain,
# so that every chain begins and ends in the main domain, as do the ports and
# the partitions' chains, and crosses between registers only.
set total [expr {[llength $main_order] + [llength $other_order]}]
set mixed_chain [expr {$scan_chains / 2}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    if {$chain >= $mixed_chain} { set end [expr {$end - [llength $other_order]}] }
    while {$end < [llength $main_order] && [dict exists $follower [lindex $main_order [expr {$end - 1}]]]} { incr end }
    if {$chain == $scan_chains - 1} { set end [llength $main_order] }
    set piece [lrange $main_order $start [expr {$end - 1}]]
    if {$chain == $mixed_chain && [llength $other_order]} {
        set middle [expr {[llength $piece] / 2}]
        while {$middle > 0 && [dict exists $follower [lindex $piece [expr {$middle - 1}]]]} { incr middle -1 }
        set piece [concat [lrange $piece 0 [expr {$middle - 1}]] $other_order [lrange $piece $middle end]]
    }
    lappend chains $piece
    set start $end
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A segment whose scan_in pin feeds nothing yet is spliced in right behind
# it and ends at scan_out, which a tie cell held low until now. Where the pin
# feeds a partition's chains already, as at the top, the segment goes in
# front of scan_out instead, behind whatever drove that port: the partitions'
# scan inputs then keep the drivers that the RTL gives them.
set buffer_master [[ord::get_db] findMaster $port_buffer]
proc place_near {inst bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc drop_unread_ties {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}

set index 0
foreach chain $chains {
    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan ports of chain $index missing" }

    set port_net [$in_port getNet]
    set feeds_logic 0
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} { set feeds_logic 1 }
    }
    set out_net [$out_port getNet]

    if {$feeds_logic} {
        # Tail: the driver of scan_out's net moves to a net of its own, which
        # feeds the first flip-flop, and a new buffer drives the port's net
        # from the last QN. The port's net keeps its name, so that netlist
        # and parasitics agree.
        lassign [source_of $out_net] kind what
        if {$kind eq "none"} { error "scan_out\[$index\] has no driver" }
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "scan_out\[$index\] is driven straight from a port" }
        set tail_net [odb::dbNet_create $block scan_tail_net_$index]
        $driver disconnect
        $driver connect $tail_net
        set previous $tail_net
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net
        place_near $out_buffer $out_port
        set where "behind [expr {$kind eq "port" ? $what : "[[$what getInst] getName]/[[$what getMTerm] getName]"}]"
    } else {
        # Head: a buffer of its own behind the port, and the segment ends at
        # scan_out in place of the tie cell.
        set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
        set head [odb::dbNet_create $block scan_in_net_$index]
        [$in_buffer findITerm A] connect $port_net
        [$in_buffer findITerm Y] connect $head
        place_near $in_buffer $in_port

        set previous $head
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The port buffer of scan_out takes the last QN in place of the tie
        # cell, or a new buffer replaces the tie cell.
        set driver_inst ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver_inst [$iterm getInst] }
        }
        set held_low 0
        if {$driver_inst ne "" && [is_repeater $driver_inst]} {
            lassign [source_of [[$driver_inst findITerm A] getNet]] kind what
            set held_low [expr {$kind eq "iterm" && [string match TIE* [[[$what getInst] getMaster] getName]]}]
        }
        if {$held_low} {
            set tie_net [[$driver_inst findITerm A] getNet]
            [$driver_inst findITerm A] disconnect
            [$driver_inst findITerm A] connect $previous
            drop_unread_ties $tie_net
        } elseif {$driver_inst ne "" && [string match TIE* [[$driver_inst getMaster] getName]]} {
            odb::dbInst_destroy $driver_inst
            set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
            [$out_buffer findITerm A] connect $previous
            [$out_buffer findITerm Y] connect $out_net
            place_near $out_buffer $out_port
        } else {
            error "scan_out\[$index\] is driven by something other than a tie cell"
        }
        set where "behind scan_in\[$index\]"
    }

    puts "scan stitch: chain $index has [llength $chain] flip-flops $where"
    incr index
}
