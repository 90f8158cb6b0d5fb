# ============================================================================
# flat_timing.tcl : timing across the hierarchy, one corner and mode a session
# ============================================================================
# Reads the top's final netlist with the partition's final netlist in place
# of its timing view, the top's parasitics, and the partition's parasitics
# once for each copy (read_spef -path), then times setup and hold with the
# top's constraints. It exits with 1 on any violation or on anything that it
# cannot read, and with 0 only when both checks have endpoints and meet.
#
# Environment:
#   FLAT_TOP            the top's module name
#   FLAT_CORNER         SS or FF (the libraries of that corner alone)
#   SIGNOFF_MODE        func or shift (read by the constraints)
#   FLAT_TOP_NETLIST    the top's final netlist
#   FLAT_TOP_SPEF       the top's parasitics
#   FLAT_BLOCK          the partition's module name
#   FLAT_BLOCK_NETLIST  the partition's final netlist
#   FLAT_BLOCK_SPEF     the partition's parasitics
#   FLAT_SDC            the top's constraint files, in order
#   FLAT_REPORT         the report to write

source flow/platform.tcl

proc fail {message} {
    puts "flat_timing: FAIL, $message"
    exit 1
}

foreach name {FLAT_TOP FLAT_CORNER SIGNOFF_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK
              FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(SIGNOFF_MODE)
set block  $::env(FLAT_BLOCK)
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_NETLIST) \
                  $::env(FLAT_BLOCK_SPEF) {*}$::env(FLAT_SDC)] {
    if {![file readable $file]} { fail "$file cannot be read" }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The design, its constraints and its parasitics (flat_design.tcl).
source scripts/flat_design.tcl

# Every driver with a load must have its parasitics: a copy whose path
# matched nothing would otherwise be timed with no wires at all. Outputs that
# drive nothing (an adder's unused carry, say) have no wires to extract.
set annotation_file $::env(FLAT_REPORT).annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [split [read [set handle [open $annotation_file]]][close $handle] "\n"]
set section ""
set unannotated 0
set unloaded 0
set listed {}
foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
        set found($section) $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fail "the parasitic annotation report names $name, which cannot be found" }
    # report_net counts the loads across the hierarchy, ports included.
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
        report_net [get_full_name $net] > $annotation_file.net
        set text [read [set handle [open $annotation_file.net]]][close $handle]
        if {![regexp {Number of loads: (\d+)} $text -> loads]} { fail "report_net of [get_full_name $net] cannot be read" }
    }
    if {$loads == 0} { incr unloaded; continue }
    incr unannotated
    if {[llength $listed] < 10} { lappend listed $name }
}
if {![info exists found(none)] || ![info exists found(partial)]} {
    fail "the parasitic annotation report cannot be read"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set report [open $::env(FLAT_REPORT) w]
proc both {text} {
    global report
    puts $text
    puts $report $text
}
both "flat_timing: corner $corner, mode $mode, [llength $copies] copies of $block"

set failed {}
both "parasitics: $unannotated loaded drivers without them, $unloaded drivers with no load left out"
if {$unannotated > 0} { lappend failed "$unannotated loaded drivers without parasitics, such as [join $listed {, }]" }
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} { fail "no $check path was timed" }
    set worst_inside ""
    set worst_top    ""
    set violations   0
    set total        0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$slack < 0} { incr violations; set total [expr {$total + $slack}] }
        # A pin of the top's own cells has one divider, one inside a
        # partition has two or more.
        if {[regexp {/.*/} $endpoint]} {
            if {$worst_inside eq "" || $slack < $worst_inside} { set worst_inside $slack }
        } else {
            if {$worst_top eq "" || $slack < $worst_top} { set worst_top $slack }
        }
    }
    set worst [worst_slack -$delay]
    both [format "%-5s worst %8.1f ps  inside partitions %8s ps  at the top %8s ps  endpoints %d  violating %d  total %.1f ps" \
        $check $worst \
        [expr {$worst_inside eq "" ? "none" : [format %.1f $worst_inside]}] \
        [expr {$worst_top eq "" ? "none" : [format %.1f $worst_top]}] \
        [llength $paths] $violations $total]
    if {$worst < 0} { lappend failed "$check [format %.1f $worst] ps" }
}

puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)

if {[llength $failed]} { fail "corner $corner, mode $mode: [join $failed {, }]" }
puts "flat_timing: pass, corner $corner, mode $mode"
exit 0
