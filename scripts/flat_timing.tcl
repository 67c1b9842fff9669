#!/bin/sh
# ==========================================================================
# flat_timing.tcl  setup and hold across the lane boundary, flat
# ==========================================================================
# sta takes no script arguments, so the shell passes them in the environment \
exec env FLAT_TIMING_ARGS="$*" sta -threads 1 -no_init -no_splash -exit "$0" < /dev/null

proc fail {message} {
    puts "flat_timing FAIL: $message"
    exit 2
}

set arguments [expr {[info exists ::env(FLAT_TIMING_ARGS)] ? $::env(FLAT_TIMING_ARGS) : ""}]
if {[llength $arguments] != 5} {
    fail "usage: flat_timing.tcl TOP_OUT LANE_OUT func|shift SS|FF REPORT_DIR"
}
lassign $arguments top_dir lane_dir mode corner report_dir
source [file dirname [info script]]/flat_design.tcl

# --------------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------------
set misses 0
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "no constrained $check path in $mode at $corner" }
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} { fail "no $check slack in $mode at $corner" }
    set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "flat_timing %s %s %s wns_ps %.1f tns_ps %.1f limit 0 %s" \
        $check $mode $corner $worst $total $verdict]
    report_checks -path_delay $side -group_path_count 20 -format end > $report_dir/$check.txt
}

# --------------------------------------------------------------------------
# Paths through a lane's pins
# --------------------------------------------------------------------------
set lane_pins [get_pins -quiet {u_lane*/*}]
if {[llength $lane_pins] == 0} { fail "no hierarchical lane pins to time through" }
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $lane_pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "no $check path crosses a lane's pins in $mode at $corner" }
    set worst [lindex $paths 0]
    set pins  [[$worst path] pins]
    if {[lindex $pins 0] eq [$worst pin]} { set pins [lreverse $pins] }

    # The path starts at the last pin of its launching clock, a register's
    # clock pin, or at its input port.
    set start [lindex $pins 0]
    foreach pin $pins {
        if {![sta::is_clock $pin]} break
        set start $pin
    }
    set start  [get_full_name $start]
    set finish [get_full_name [$worst pin]]
    set slack   [sta::time_sta_ui [$worst slack]]
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    puts [format "flat_timing crossing_%s %s %s slack_ps %.1f limit 0 %s from %s to %s" \
        $check $mode $corner $slack $verdict $start $finish]
    report_checks -through $lane_pins -path_delay $side -group_path_count 10 \
        -fields {input_pin net fanout} -digits 1 > $report_dir/crossing_$check.txt
}

exit [expr {$misses > 0}]
