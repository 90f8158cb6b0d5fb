# ============================================================================
# pusch_carrier_scan.sdc : partition scan and test ports
# ============================================================================
# Units are ps and fF. Read after pusch_carrier.sdc.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Test port budgets
# ----------------------------------------------------------------------------
# The test ports face the top's spine like the register bus, so they take
# the same budget in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [dict get {func 889.0 shift 10000.0} $mode]
set test_budget [expr {$mode eq "func" ? 0.6 * $period : 4500.0}]

set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Flow only
# ----------------------------------------------------------------------------
# The flow leaves scan_en and test_mode free in the functional mode, so that
# the chains get hold repair at the functional clock. Their setup matters
# only in scan shift at 10 ns, where sign-off times it. Without this, scan_en
# would be held to the 533 ps link budget at every scan flop in the flow.
if {$mode eq "func" && !([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
