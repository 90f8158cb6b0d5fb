# ============================================================================
# final_timing.tcl : a top's final timing as sign-off reads it
# ============================================================================
# Sign-off times one corner a session, so TIMER_CORNERS names one. An empty
# TIMER_MODE leaves the scan enables free, as the flow times them, and
# TIMER_SPEF is read in place of a new extraction. The SDC sets a global
# "mode" of its own, so the mode here is timer_mode.

source flow/platform.tcl
source flow/backend.tcl
source eco/eco1/signoff_timing.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set corners    $::env(TIMER_CORNERS)
set work_dir   $::env(TIMER_DIR)
set port       $::env(TIMER_PORT)
set timer_mode [expr {[info exists ::env(TIMER_MODE)] ? $::env(TIMER_MODE) : "func"}]
set spef       [expr {[info exists ::env(TIMER_SPEF)] ? $::env(TIMER_SPEF) : ""}]
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
read_corner_views
read_db $::env(TIMER_DB)
set spef [read_signoff_parasitics $work_dir $spef]
read_signoff_constraints $timer_mode

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# One line a figure, in ps: figure CORNER NAME VALUE [ENDPOINT]. As in the
# sign-off run's list, each endpoint counts with its worst path, and the
# port's figure is the worst endpoint whose worst path starts at the port.
set name [join $corners _]
set figures [open $work_dir/$name.figures w]
puts $figures "parasitics $spef"
puts $figures "mode [expr {$timer_mode eq {} ? {free} : $timer_mode}]"
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        puts $figures [format "figure %s %s_worst %.2f" $corner $check [worst_slack -$delay -corner $corner]]
        set port_slack ""
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
                         -endpoint_path_count 1] {
            if {[get_full_name [get_property $end startpoint]] ne $port} continue
            set slack [get_property $end slack]
            if {$port_slack eq "" || $slack < $port_slack} {
                set port_slack $slack
                set port_end [get_full_name [get_property $end endpoint]]
            }
        }
        if {$port_slack eq ""} { error "no endpoint's worst $check path starts at $port at $corner" }
        puts $figures [format "figure %s %s_%s %.2f %s" $corner $check $port $port_slack $port_end]
        dict set port_ends $corner $check $port_end
    }
}
close $figures

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $work_dir/$name.rpt
report_parasitic_annotation > $report
foreach corner $corners {
    report_checks -from [get_ports $port] -to [get_pins [dict get $port_ends $corner hold]] -path_delay min \
        -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
    report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $report
}
foreach line [split [string trim [read [set handle [open $work_dir/$name.figures]]][close $handle]] \n] {
    puts "final_timing: $line"
}
