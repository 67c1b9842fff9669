#!/bin/sh
# ==========================================================================
# lane_tree.tcl  hca_lane clock trees from each pin, SS
# ==========================================================================
# sta takes no script arguments, so the shell passes them in the environment \
exec env LANE_TREE_ARGS="$*" sta -threads 2 -no_init -no_splash -exit "$0" < /dev/null

proc fail {message} {
    puts "lane_tree FAIL: $message"
    exit 2
}

set arguments [expr {[info exists ::env(LANE_TREE_ARGS)] ? $::env(LANE_TREE_ARGS) : ""}]
if {[llength $arguments] != 3} { fail "usage: lane_tree.tcl NETLIST SPEF REPORT_DIR" }
lassign $arguments netlist spef report_dir
set project_root [file normalize [file dirname [info script]]/..]
set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set sdc          $project_root/constraints/hca_lane.func.sdc
foreach path [list $netlist $spef $sdc] {
    if {![file readable $path]} { fail "missing $path" }
}

# Insertion and skew limits in ps by SDC clock. The lclk tree is held to
# the block's whole lclk target, which is the only one it has.
set limits {
    cclk     {225.0 20.0}
    cclk_aon {225.0 20.0}
    lclk     {350.0 80.0}
}

# --------------------------------------------------------------------------
# Slow corner views
# --------------------------------------------------------------------------
# Only SS is loaded, because with several corners in one session the
# latency through a clock gate mixes them.
suppress_msg 1212
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}

# --------------------------------------------------------------------------
# Netlist and parasitics
# --------------------------------------------------------------------------
if {[catch {
    read_verilog $netlist
    link_design hca_lane
} error]} { fail "cannot link hca_lane: $error" }
if {[catch {read_spef $spef} error]} { fail "cannot read $spef: $error" }

# Every driver with a load must carry extracted parasitics. Outputs that
# drive nothing have no net to annotate and are left out.
file mkdir $report_dir
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set annotation [read [set file [open $report_dir/annotation.txt]]]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
}
set loaded 0
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "" || $pin eq "NULL"} { fail "unannotated driver [string trim $line] not found" }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            if {[incr loaded] <= 20} { puts "lane_tree: no parasitics on the net of [string trim $line]" }
            break
        }
    }
    $edges finish
}
if {$loaded > 0} { fail "$loaded unannotated drivers have loads" }

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The window of cclk_aon against cclk, a source latency in the constraints,
# is taken off, so every tree is measured from its own pin.
if {[catch {read_sdc $sdc} error]} { fail "cannot read $sdc: $error" }
foreach clock [all_clocks] { unset_clock_latency -source $clock }
set_propagated_clock [all_clocks]
sta::worst_slack -max

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------
# Late (max) or early (min) arrival in ps of a clock at a pin for one
# transition there, derates included, or nothing where it does not arrive
proc arrival {pin clock transition side} {
    set found ""
    dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] $transition $side] {
        if {[lindex $key 0] ne $clock} continue
        set time [sta::time_sta_ui $seconds]
        set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
    return $found
}

# Tree below a driver pin, through buffers, inverters and clock gates:
# each node's child nodes and the register and memory clock pins that it
# drives, with the transition that clocks them
proc walk {driver transition} {
    global node_transition node_children node_sinks
    set node_transition($driver) $transition
    set node_children($driver) {}
    set node_sinks($driver) {}
    set wires [[lindex [$driver vertices] 0] out_edge_iterator]
    while {[$wires has_next]} {
        set wire [$wires next]
        if {[$wire role] ne "wire"} continue
        set load [$wire to_pin]
        set active [::clock_arrival::active_edge [lindex [$load vertices] 0]]
        if {$active ne ""} {
            lappend node_sinks($driver) [list $load $active]
            continue
        }
        set arcs [[lindex [$load vertices] 0] out_edge_iterator]
        while {[$arcs has_next]} {
            set arc [$arcs next]
            set output [$arc to_pin]
            if {[$arc role] ne "combinational" || ![sta::is_clock $output]} continue
            set timing_arc [lindex [$arc timing_arcs] 0]
            set next [expr {[$timing_arc from_edge_name] eq [$timing_arc to_edge_name] ? $transition
                            : ($transition eq "rise" ? "fall" : "rise")}]
            lappend node_children($driver) $output
            walk $output $next
        }
        $arcs finish
    }
    $wires finish
}

# Largest late arrival at one sink less early arrival at another, with the
# late-early spread of their last common node taken back as the timer's
# pessimism removal does. Returns {skew latest earliest} below the node.
proc paired_skew {node clock} {
    global node_transition node_children node_sinks sink_arrival
    set branches {}
    foreach sink $node_sinks($node) {
        lappend branches $sink_arrival([lindex $sink 0])
    }
    set skew -1e9
    foreach child $node_children($node) {
        lassign [paired_skew $child $clock] child_skew latest earliest
        if {$latest eq ""} continue
        set skew [expr {max($skew, $child_skew)}]
        lappend branches [list $latest $earliest]
    }
    if {[llength $branches] == 0} { return [list $skew "" ""] }
    set late  [arrival $node $clock $node_transition($node) max]
    set early [arrival $node $clock $node_transition($node) min]
    if {$late eq "" || $early eq ""} { fail "no $clock arrival at [get_full_name $node]" }
    set common [expr {$late - $early}]

    # Each branch meets the earliest of the others.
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
    return [list $skew $latest $first]
}

# --------------------------------------------------------------------------
# Trees from each clock pin
# --------------------------------------------------------------------------
set pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            lappend pins [list [get_full_name $source] [get_full_name $clock]]
        }
    }
}
if {[llength $pins] == 0} { fail "no clock is defined on a port of hca_lane" }

set report [open $report_dir/sinks.txt w]
set rows {}
set means {}
set reached {}
foreach entry [lsort -index 0 $pins] {
    lassign $entry name clock
    if {![dict exists $limits $clock]} { fail "no limits for clock $clock on pin $name" }
    lassign [dict get $limits $clock] insertion_limit skew_limit

    # Latencies count from the pin's own arrival.
    set root [sta::get_port_pin [get_ports $name]]
    set root_late  [arrival $root $clock rise max]
    set root_early [arrival $root $clock rise min]
    if {$root_late eq "" || $root_early eq ""} { fail "no $clock arrival at pin $name" }

    array unset node_transition
    array unset node_children
    array unset node_sinks
    array unset sink_arrival
    walk $root rise
    set sinks {}
    foreach node [array names node_sinks] { lappend sinks {*}$node_sinks($node) }
    if {[llength $sinks] == 0} { fail "pin $name reaches no register or memory" }

    set latest ""
    set earliest ""
    set late_low ""
    set total 0.0
    foreach sink $sinks {
        lassign $sink pin transition
        set late  [arrival $pin $clock $transition max]
        set early [arrival $pin $clock $transition min]
        if {$late eq "" || $early eq ""} { fail "no $clock arrival at [get_full_name $pin] on the tree of $name" }
        set sink_arrival($pin) [list $late $early]
        set late  [expr {$late - $root_late}]
        set early [expr {$early - $root_early}]
        puts $report [format "%-9s %8.1f %8.1f %s" $name $late $early [get_full_name $pin]]
        dict set reached [get_full_name $pin] $name
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
        if {$late_low eq "" || $late < $late_low} { set late_low $late }
        set total [expr {$total + ($late + $early) / 2}]
    }
    set insertion [lindex $latest 0]
    set skew      [expr {$insertion - [lindex $earliest 0]}]
    set spread    [expr {$insertion - $late_low}]
    set paired    [lindex [paired_skew $root $clock] 0]
    set mean      [expr {$total / [llength $sinks]}]
    lappend rows [list $name $clock [llength $sinks] [lindex $earliest 0] $insertion $insertion_limit \
                       $skew $skew_limit $spread $paired $mean [lindex $latest 1] [lindex $earliest 1]]
}
close $report

# A register clocked from no pin's tree means the walk missed a cell.
set missed 0
foreach pin [sta::all_registers -clock_pins] {
    set active [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$active eq "" || [dict exists $reached [get_full_name $pin]]} continue
    if {[dict size [::clock_arrival::edges [lindex [$pin vertices] 0] $active max]] == 0} continue
    if {[incr missed] <= 20} { puts "lane_tree: [get_full_name $pin] is clocked but on no pin's tree" }
}
if {$missed > 0} { fail "$missed clocked registers are on no pin's tree" }

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
# Insertion is the latest late arrival. Skew is that less the earliest
# late arrival, because the partition's budget holds the OCV apart from the
# tree's own share. The latest late less the earliest early arrival (with
# OCV) and the worst pair of sinks less the derate on their common path
# (paired) are listed beside it. Mean is the midpoint of early and late
# arrival, averaged over the pin's sinks.
puts ""
puts "lane_tree: trees at SS with OCV, ps from each pin"
puts [format "lane_tree: %-9s %-8s %6s %7s %7s %6s %6s %6s %7s %7s %7s" \
          pin clock sinks early late limit skew limit ocv paired mean]
foreach row $rows {
    lassign $row name clock count early late insertion_limit skew skew_limit spread paired mean
    puts [format "lane_tree: %-9s %-8s %6d %7.1f %7.1f %6.0f %6.1f %6.0f %7.1f %7.1f %7.1f" \
              $name $clock $count $early $late $insertion_limit $spread $skew_limit $skew $paired $mean]
    dict set means $name $mean
}

# Offset between the two cclk trees
if {[dict exists $means cclk] && [dict exists $means cclk_aon]} {
    puts [format "lane_tree: cclk_aon tree mean %.1f ps after the cclk tree mean" \
              [expr {[dict get $means cclk_aon] - [dict get $means cclk]}]]
}
puts ""

set misses 0
foreach row $rows {
    lassign $row name clock count early late insertion_limit skew skew_limit spread paired mean latest_pin earliest_pin
    set verdict [expr {$late <= $insertion_limit && $spread <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "lane_tree_pin %-9s insertion %.1f limit %.0f skew %.1f limit %.0f %s" \
              $name $late $insertion_limit $spread $skew_limit $verdict]
    puts "lane_tree: $name latest at $latest_pin, earliest at $earliest_pin"
}
if {$misses > 0} {
    puts "lane_tree FAIL: $misses of [llength $rows] pins over their limits"
    exit 1
}
puts "lane_tree PASS: [llength $rows] pins within their limits"
exit 0
