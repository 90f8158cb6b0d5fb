# ============================================================================
# pusch_top.sdc : top clocks, crossing, port budgets and derates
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
set clk_period [dict get {func 889.0 shift 10000.0} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock pclk
# ----------------------------------------------------------------------------
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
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
# APB bridge crossing
# ----------------------------------------------------------------------------
set pclk_registers [all_registers -clock pclk]
set clk_registers  [all_registers -clock clk]

# The bridge holds its request and data stable while the request crosses a
# two-flop synchronizer, and the acknowledge and read data likewise, so each
# bit only has to arrive within one clk period of its neighbours. Hold has no
# meaning across the asynchronous boundary. The bounds name registers, not
# clocks, so that ports timed against clk keep their own budgets.
set_max_delay 889 -ignore_clock_latency -from $pclk_registers -to $clk_registers
set_max_delay 889 -ignore_clock_latency -from $clk_registers -to $pclk_registers
set_false_path -hold -from $pclk_registers -to $clk_registers
set_false_path -hold -from $clk_registers -to $pclk_registers

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]

# Drivers are left out while the timing views are written, because
# write_timing_model would count the driver into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan shift times every port at 4.5 ns.
source /opt/signoff/sdc.tcl
set outside_clk  [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]
set re_budget    [expr {$mode eq "func" ? 356 : 4500}]
set llr_budget   [expr {$mode eq "func" ? 311 : 4500}]

# RE streams from the adjacent front end
set re_streams [get_ports {re*_valid re*_data[*] re*_sym re*_slot}]
set_input_delay {*}$outside_clk -max $re_budget $re_streams
set_input_delay {*}$outside_clk -min 0 $re_streams

# LLR stream to the decoder
set_input_delay {*}$outside_clk -max $llr_budget [get_ports llr_tready]
set_input_delay {*}$outside_clk -min 0 [get_ports llr_tready]
set llr_stream [get_ports {llr_tdata[*] llr_tvalid llr_tlast llr_tid[*]}]
set_output_delay {*}$outside_clk -max $llr_budget $llr_stream
set_output_delay {*}$outside_clk -min 0 $llr_stream

# APB3 on pclk
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside_pclk -max 4500 $apb_in
set_input_delay {*}$outside_pclk -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside_pclk -max 4500 $apb_out
set_output_delay {*}$outside_pclk -min 0 $apb_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$outside_clk -max 4500 [get_ports rst_n]
set_input_delay {*}$outside_clk -min 0 [get_ports rst_n]
set_input_delay {*}$outside_pclk -max 4500 [get_ports presetn]
set_input_delay {*}$outside_pclk -min 0 [get_ports presetn]

# rst_n and presetn are asynchronous and reach only two-flop synchronizers,
# as data. Each path keeps a bound of one clk period inside the die, on top
# of the 4.5 ns outside, and hold has no meaning for an asynchronous input.
set_max_delay [expr {4500 + 889}] -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
