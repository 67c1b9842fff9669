#!/bin/sh
# ==========================================================================
# clock_latency.tcl  insertion delay, skew and gate arrival, flat
# ==========================================================================
# sta takes no script arguments, so the shell passes them in the environment \
exec env CLOCK_LATENCY_ARGS="$*" sta -threads 1 -no_init -no_splash -exit "$0" < /dev/null

proc fail {message} {
    puts "clock_latency FAIL: $message"
    exit 2
}

set arguments [expr {[info exists ::env(CLOCK_LATENCY_ARGS)] ? $::env(CLOCK_LATENCY_ARGS) : ""}]
if {[llength $arguments] != 3} { fail "usage: clock_latency.tcl TOP_OUT LANE_OUT REPORT_DIR" }
lassign $arguments top_dir lane_dir report_dir
set corner SS
set mode   func
source [file dirname [info script]]/flat_design.tcl

set cclk_insertion_limit  595.0
set cclk_block_limit      100.0
set cclk_lane_limit        80.0
set gate_arrival_limit    150.0
set other_insertion_limit 350.0
set other_skew_limit       80.0

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------
# Late and early arrival in ps of a clock's edge at a pin, derates
# included, or nothing where the clock does not arrive
proc arrival {pin clock edge side} {
    set found ""
    dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge $side] {
        lassign $key name corner mark
        if {$name eq $clock && $mark eq $edge} { set found [sta::time_sta_ui $seconds] }
    }
    return $found
}

# Tree below a driver pin: each node's late and early arrival, its child
# nodes, and the sinks that it clocks. Returns the number of sinks below.
proc build {clock driver edge} {
    global node_arrival node_children node_sinks sink_arrival
    set node_arrival($driver) [list [arrival $driver $clock $edge max] [arrival $driver $clock $edge min]]
    set node_children($driver) {}
    set node_sinks($driver) {}
    set below 0
    set wires [[lindex [$driver vertices] 0] out_edge_iterator]
    while {[$wires has_next]} {
        set wire [$wires next]
        if {[$wire role] ne "wire"} continue
        set load [$wire to_pin]
        set active [::clock_arrival::active_edge [lindex [$load vertices] 0]]
        if {$active ne ""} {
            set sink_arrival($load) [list [arrival $load $clock $active max] [arrival $load $clock $active min]]
            if {[lsearch $sink_arrival($load) ""] >= 0} { fail "no $clock arrival at [get_full_name $load]" }
            lappend node_sinks($driver) $load
            incr below
            continue
        }
        set arcs [[lindex [$load vertices] 0] out_edge_iterator]
        while {[$arcs has_next]} {
            set arc [$arcs next]
            set output [$arc to_pin]
            # An arc that the mode's case analysis holds constant passes no
            # edge: the scan clock input of a lane's lclk multiplexer, tapped
            # on a cclk_aon trunk, leads to the lclk tree, not to this clock's.
            if {[$arc role] ne "combinational" || ![sta::is_clock $output] || [$arc is_disabled_constant]} continue
            set timing_arc [lindex [$arc timing_arcs] 0]
            set next_edge [expr {[$timing_arc from_edge_name] eq [$timing_arc to_edge_name] ? $edge
                                 : ($edge eq "rise" ? "fall" : "rise")}]
            # Dummy loads of the tree clock nothing and are left out.
            set child_sinks [build $clock $output $next_edge]
            if {$child_sinks > 0} {
                lappend node_children($driver) $output
                incr below $child_sinks
            }
        }
        $arcs finish
    }
    $wires finish
    if {$below > 0 && [lsearch $node_arrival($driver) ""] >= 0} {
        fail "no $clock arrival at [get_full_name $driver]"
    }
    return $below
}

# Largest late-minus-early arrival between two sinks of a group, less the
# common path's own spread, as the timer's path pessimism removal does.
# Returns {skew latest earliest} for the group's sinks below the node.
proc group_skew {node pattern} {
    global node_arrival node_children node_sinks sink_arrival
    set branches {}
    foreach sink $node_sinks($node) {
        if {[string match $pattern [get_full_name $sink]]} {
            lappend branches $sink_arrival($sink)
        }
    }
    set skew -1e9
    foreach child $node_children($node) {
        lassign [group_skew $child $pattern] child_skew latest earliest
        set skew [expr {max($skew, $child_skew)}]
        if {$latest ne ""} { lappend branches [list $latest $earliest] }
    }
    if {[llength $branches] == 0} { return [list $skew "" ""] }
    lassign $node_arrival($node) late early
    set common [expr {$late - $early}]

    # Earliest and second earliest branch, so each branch meets the
    # earliest of the others
    set first_index -1
    set first  1e9
    set second 1e9
    set latest -1e9
    for {set index 0} {$index < [llength $branches]} {incr index} {
        lassign [lindex $branches $index] branch_late branch_early
        set latest [expr {max($latest, $branch_late)}]
        if {$branch_early < $first} {
            set second $first
            set first $branch_early
            set first_index $index
        } elseif {$branch_early < $second} {
            set second $branch_early
        }
    }
    for {set index 0} {$index < [llength $branches]} {incr index} {
        set others [expr {$index == $first_index ? $second : $first}]
        if {$others < 1e9} {
            set skew [expr {max($skew, [lindex $branches $index 0] - $others - $common)}]
        }
    }
    set earliest $first
    return [list $skew $latest $earliest]
}

proc result {name value limit} {
    global misses
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "%s %.1f limit %.0f %s" $name $value $limit $verdict]
}

# --------------------------------------------------------------------------
# Trees from each clock port
# --------------------------------------------------------------------------
sta::worst_slack -max
set misses 0
set clocks [list cclk $cclk_insertion_limit $cclk_block_limit txclk $other_insertion_limit $other_skew_limit]
foreach lane {0 1 2 3 4 5 6 7} {
    lappend clocks lclk$lane $other_insertion_limit $other_skew_limit
}
set report [open $report_dir/sinks.txt w]
foreach {clock insertion_limit skew_limit} $clocks {
    array unset node_arrival
    array unset node_children
    array unset node_sinks
    array unset sink_arrival
    set root [sta::get_port_pin [get_ports $clock]]
    build $clock $root rise

    # Latencies count from the port's own arrival.
    set port_late [lindex $node_arrival($root) 0]
    if {$port_late eq ""} { fail "no $clock arrival at its port" }
    set port_arrival($clock) $port_late
    set sinks [array names sink_arrival]
    if {[llength $sinks] == 0} { fail "$clock reaches no register or memory" }

    set worst ""
    foreach sink $sinks {
        set late [lindex $sink_arrival($sink) 0]
        puts $report [format "%-6s %8.1f %8.1f %s" $clock {*}$sink_arrival($sink) [get_full_name $sink]]
        if {$worst eq "" || $late > [lindex $sink_arrival($worst) 0]} { set worst $sink }
    }
    result [format "clock_insertion_ps %s max" $clock] [expr {[lindex $sink_arrival($worst) 0] - $port_late}] $insertion_limit
    puts [format "clock_latency: %s %d sinks, latest %s, port arrival %.1f ps" $clock [llength $sinks] \
        [get_full_name $worst] $port_late]
    result "clock_skew_ps $clock block" [lindex [group_skew $root *] 0] $skew_limit

    if {$clock ne "cclk"} continue
    foreach lane $lane_instances {
        lassign [group_skew $root $lane/*] skew latest
        if {$latest eq ""} { fail "cclk reaches no register of $lane" }
        result "clock_skew_ps cclk $lane" $skew $cclk_lane_limit
    }
}
close $report

# --------------------------------------------------------------------------
# Regional gates
# --------------------------------------------------------------------------
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]] && [string match *u_region* [get_full_name $cell]]} {
        lappend gates $cell
    }
}
if {[llength $gates] != 10} { fail "found [llength $gates] regional gates beside the root, expected ten" }
foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set late [arrival $pin cclk rise max]
    if {$late eq ""} { fail "cclk does not reach [get_full_name $pin]" }
    result "clock_gate_arrival_ps [get_full_name $gate]" [expr {$late - $port_arrival(cclk)}] $gate_arrival_limit
}

exit [expr {$misses > 0}]
