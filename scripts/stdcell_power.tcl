#!/bin/sh
# ==========================================================================
# stdcell_power.tcl  standard-cell power of one simulated run, flat
# ==========================================================================
# sta takes no script arguments, so the shell passes them in the environment \
exec env STDCELL_POWER_ARGS="$*" sta -threads 1 -no_init -no_splash -exit "$0" < /dev/null

proc fail {message} {
    puts "stdcell_power FAIL: $message"
    exit 2
}

set arguments [expr {[info exists ::env(STDCELL_POWER_ARGS)] ? $::env(STDCELL_POWER_ARGS) : ""}]
if {[llength $arguments] != 5} {
    fail "usage: stdcell_power.tcl TOP_OUT LANE_OUT RUN ACTIVITY.tcl REPORT_DIR"
}
lassign $arguments top_dir lane_dir run activity_file report_dir
if {![file readable $activity_file]} { fail "missing $activity_file" }
set corner SS
set mode   func
set electrical_only 1
source [file dirname [info script]]/flat_design.tcl

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------
# Each line of the activity file names a pin with its toggles a second
# and its share of time high. Nets inside cell models are no pins.
set annotated 0
proc activity {path density duty} {
    global annotated
    set pin [sta::find_pin $path]
    if {$pin eq "" || $pin eq "NULL" || [$pin is_hierarchical]} return
    sta::set_power_pin_activity $pin $density $duty
    # Top-level ports are counted with no instance.
    if {[string first / $path] > 0 && [get_property $pin direction] in {input output}} { incr annotated }
}
if {[catch {source $activity_file} error]} { fail "cannot read $activity_file: $error" }

set pins 0
foreach instance [sta::network_leaf_instances] {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        if {[get_property [$iterator next] direction] in {input output}} { incr pins }
    }
    $iterator finish
}
set annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]
puts [format "stdcell_power: %s %d of %d signal pins annotated (%.1f%%)" $run $annotated $pins $annotated_pct]
if {$annotated_pct < 95.0} { fail "only [format %.1f $annotated_pct]% of the pins have simulated activity" }

# --------------------------------------------------------------------------
# Power by group
# --------------------------------------------------------------------------
report_power -digits 6 > $report_dir/power_$run.txt
set text [read [set file [open $report_dir/power_$run.txt]]]
close $file
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "(?n)^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts] || ![string is double -strict $watts]} {
        fail "no $group row in the power report"
    }
    set power($group) $watts
}
set stdcell_mw [expr {1e3 * ($power(Total) - $power(Macro) - $power(Pad))}]
if {$stdcell_mw <= 0.0} { fail "standard-cell power of $stdcell_mw mW" }
puts [format "stdcell_power_mw %s %.4f total %.4f macro %.4f clock %.4f" $run $stdcell_mw \
    [expr {1e3 * $power(Total)}] [expr {1e3 * $power(Macro)}] [expr {1e3 * $power(Clock)}]]
