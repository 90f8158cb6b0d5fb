# ============================================================================
# clock_arrivals.tcl : clock arrival at the registers across the hierarchy
# ============================================================================
# Reads the block as flat_timing.tcl does (flat_design.tcl) at one corner and
# mode, and reports the arrival of clk's rising edge at register clock pins,
# midway between the early and the late arrival, as the port budgets count
# it (specification, section 7.3):
#   - the mean over every register of the block, over the top's own
#     registers and over the partitions' registers;
#   - the mean over the top's port registers: those that an input port
#     reaches, and those that reach an output port, through logic only;
#   - each register whose name matches one of CLOCK_ARRIVAL_GROUPS (a list
#     of label and glob pairs), with the group's mean, least and most;
#   - the arrival at each partition's clock pin;
# It exits with 1 when a group matches no register or an arrival cannot be
# read, so that a renamed register is not reported as missing silently.
#
# Environment: that of flat_timing.tcl (FLAT_REPORT is the report written),
# and CLOCK_ARRIVAL_GROUPS.

source flow/platform.tcl

proc fail {message} {
    puts "clock_arrivals: FAIL, $message"
    exit 1
}

foreach name {FLAT_TOP FLAT_CORNER SIGNOFF_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK
              FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_SDC FLAT_REPORT CLOCK_ARRIVAL_GROUPS} {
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

source scripts/flat_design.tcl

set report [open $::env(FLAT_REPORT) w]
proc both {text} {
    global report
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The rising edge of clk at a pin, midway between early and late, in ps.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no arrival of clk at [get_full_name $pin] ($early, $late)"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins of clk, SRAMs and clock gates left out: they are no
# sinks of the tree (the sign-off's rule).
set clk [get_clocks clk]
set times [dict create]
foreach pin [all_registers -rise_clock $clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
    dict set times [get_full_name $pin] [arrival $pin]
}
if {[dict size $times] == 0} { fail "no register clock pin of clk" }

proc summary {label names} {
    global times
    if {[llength $names] == 0} { fail "$label: no register" }
    set values [lmap name $names { dict get $times $name }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    both [format "%-44s %6d  mean %7.1f  least %7.1f  most %7.1f" $label [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    return $mean
}

set all    [dict keys $times]
# A register inside a partition has a divider in its instance name.
set inside [lsearch -all -inline -regexp $all {/.*/}]
set own    [lsearch -all -inline -not -regexp $all {/.*/}]

both "clock_arrivals: corner $corner, mode $mode, clock clk, rising edge, midway between early and late (ps)"
set block_mean [summary "every register of the block" $all]
set own_mean   [summary "the top's own registers" $own]
summary "the partitions' registers" $inside

both ""
foreach {label pattern} $::env(CLOCK_ARRIVAL_GROUPS) {
    summary $label [lsearch -all -inline -glob $all $pattern]
}

# Port registers: reached from an input, or reaching an output, through
# logic only. Clocks, the reset and scan ports are left out.
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(clk|pclk|rst_n|presetn|scan_|test_)} $name]} continue
    lappend data_inputs $port
}
# get_fanout and get_fanin stop at a register's data pin, and go no further
# back than a register's clock pin; cells are kept when they are registers
# of clk at the top.
proc own_registers {cells} {
    global times
    set found {}
    foreach cell $cells {
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            set name [get_full_name $clock_pin]
            if {[dict exists $times $name] && ![regexp {/.*/} $name]} { lappend found $name }
        }
    }
    return [lsort -unique $found]
}
set input_regs  [own_registers [get_fanout -from $data_inputs -flat -only_cells]]
set output_regs [own_registers [get_fanin -to [all_outputs] -flat -only_cells]]
both ""
summary "the top's registers behind its inputs" $input_regs
summary "the top's registers ahead of its outputs" $output_regs

both ""
foreach copy $copies {
    set pin [get_pins [get_full_name $copy]/clk]
    both [format "%-44s        %7.1f" "clock pin of [get_full_name $copy]" [arrival $pin]]
}

both ""
both [format "block mean less the top's own mean: %.1f ps" [expr {$block_mean - $own_mean}]]
close $report
puts "clock_arrivals: done"
exit 0
