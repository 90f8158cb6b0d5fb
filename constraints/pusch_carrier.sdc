# ============================================================================
# pusch_carrier.sdc : partition clock, link budgets and derates
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period [dict get {func 889.0 shift 10000.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set test_level [dict get {func 0 shift 1} $mode]
    # Scan shift holds scan_en and test_mode high, the functional mode low.
    # The flow leaves them free, so that the chains get hold repair at the
    # functional clock.
    set_case_analysis $test_level [get_ports scan_en]
    set_case_analysis $test_level [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_load 10 [all_outputs]

# Drivers are left out while the timing views are written, because
# write_timing_model would count the driver into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Link budgets
# ----------------------------------------------------------------------------
# Every link port faces a register of the top one cycle of wire away, so the
# top keeps 60% of the cycle and the partition has a register at each port.
# Scan shift times every port at 4.5 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_budget [expr {$mode eq "func" ? 0.6 * $period : 4500.0}]

# RE link and reset
set re_link [get_ports {re_valid re_data[*] re_first re_sym re_slot re_swap rst_n}]
set_input_delay {*}$outside -max $link_budget $re_link
set_input_delay {*}$outside -min 0 $re_link

# Register bus
set cfg_in [get_ports {cfg_valid cfg_write cfg_sel cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $link_budget $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set cfg_out [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -max $link_budget $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out

# LLR link
set_input_delay {*}$outside -max $link_budget [get_ports llr_ready]
set_input_delay {*}$outside -min 0 [get_ports llr_ready]
set llr_out [get_ports {llr_valid llr_data[*] llr_last}]
set_output_delay {*}$outside -max $link_budget $llr_out
set_output_delay {*}$outside -min 0 $llr_out
