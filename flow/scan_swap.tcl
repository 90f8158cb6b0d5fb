# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================

# DFFHQNxN becomes SDFHxN (DFFLQN, SDFL alike). Both store D and drive QN, so
# only CLK, D and QN move across. SE joins scan_en now and SI waits for the
# stitch after the first global placement. The new flop takes the old one's
# placement group, which would otherwise be lost with it.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} continue
    set twin [$db findMaster SDF${edge}x${size}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $scan_flop }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Any flip-flop left without a scan twin would break a chain.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        error "[$inst getName] ($master_name) has no scan twin"
    }
}
puts "scan swap: $swapped flip-flops replaced by scan flip-flops"
