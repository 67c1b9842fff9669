# ==========================================================================
# cts.tcl  hca_lane clock trees and hold repair
# ==========================================================================

source [file dirname [info script]]/setup.tcl

# Shift paths take part in hold repair, so scan enable is left free.
set ::scan_enable_free 1
open_stage $build_dir/3_3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# The platform estimates clock wire at about 51 ohm a micron, while the
# trees run on M4 and M5 (M5 has 19).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port at the root of a pin, through buffers and inverters
proc clock_port {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set iterm ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set iterm [[$candidate getInst] findITerm A] }
        }
        if {$iterm eq "" || $iterm eq "NULL"} { return "" }
    }
    return ""
}

# ------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------
# The tree builder gives macros a tree of their own that is clocked early,
# so the memory clock pins leave their nets for the build. Each pin then
# gets a buffer of its own in front of it, fed from the net above the
# nearest register leaf, because the memory pins on a register leaf slowed
# it by up to 35 ps.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $memory_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} continue
        lappend memory_pins [list $iterm [clock_port $iterm]]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------
# Leaf clusters of up to 30 sinks within 60 um give a tree of four levels
# and 224 buffers, where the builder's own choice of ten sinks gave six
# levels and 767 buffers, at the same insertion and 2 ps less skew.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -apply_ndr none
repair_clock_nets
detailed_placement

# Register leaves: buffers whose output clocks scan flops
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set clocks_flops 0
    foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
            set clocks_flops 1
            break
        }
    }
    if {$clocks_flops} {
        lappend leaves [list $inst [clock_port [$inst findITerm A]]]
    }
}

foreach entry $memory_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign $leaf inst leaf_port
        if {$leaf_port ne $port} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 151 "no $port leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set index  [lsearch -exact $memory_pins $entry]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clkbuf_memory_$index]
    set net    [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [[$iterm getInst] getBBox]
    set outward   [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $outward * round(($macro_halo + 1.0) * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 152 [format "%s/%s fed beside leaf %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------------
# Always-on branch delay
# ------------------------------------------------------------------------
# cclk_aon has 33 sinks, so its tree is four levels shorter than the
# regional one and about 110 ps earlier, though both carry one clock.
# Buffers go in at its root until the two means meet.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_gap {} {
    set sums {}
    set counts {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set port [clock_port [sta::sta_to_db_pin $pin]]
            if {![dict exists $sums $port]} { dict set sums $port 0.0 }
            dict set sums $port [expr {[dict get $sums $port] + [dict get $corners slow]}]
            dict incr counts $port
        }
    }
    expr {([dict get $sums cclk] / [dict get $counts cclk]
           - [dict get $sums cclk_aon] / [dict get $counts cclk_aon]) * 1e12}
}

set aon_port  [$block findBTerm cclk_aon]
set aon_net   [$aon_port getNet]
set pin_box   [lindex [[lindex [$aon_port getBPins] 0] getBoxes] 0]
set aon_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] 2.0]
set gap       [tree_gap]
set step      0.0
for {set added 0} {$added < 16 && $step >= 0 && $gap > $step / 2} {incr added} {
    set loads [lmap iterm [$aon_net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -load_pins [get_pins $loads] -buffer_cell $aon_delay_buffer -location $aon_place \
        -buffer_name clkbuf_aon_delay -net_name clknet_aon_delay
    estimate_parasitics -placement
    set last $gap
    set gap  [tree_gap]
    set step [expr {$last - $gap}]
}
utl::info FLW 153 [format "%d buffers on cclk_aon, tree means %.1f ps apart" $added $gap]
detailed_placement

# ------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------
# Port delays count from the mean arrival at the registers once the tree
# is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $report_dir/cts_before_repair.txt w]
puts $report [format "setup wns slow %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "hold wns fast  %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow  %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report

# ------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------
# Setup repair on the built tree ran for over 18 minutes without a pass on
# this netlist, so the stage repairs hold only.
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair buffers get their supply pins only from the stored rules.
global_connect

write_db $build_dir/4_1_cts.odb

# ------------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------------
# Each register's latency is the mean of its early and late arrival, read
# per corner, and grouped by the clock pin at the root of its tree.
set latencies [::clock_arrival::latencies]
set trees {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set db_pin [sta::sta_to_db_pin $pin]
        set port [clock_port $db_pin]
        dict for {corner seconds} $corners {
            dict lappend trees [list $port $corner] [expr {$seconds * 1e12}]
            dict lappend trees [list "$clock (all)" $corner] [expr {$seconds * 1e12}]
        }
    }
}
set report [open $report_dir/cts.txt w]
puts $report [format "%-12s %-6s %6s %9s %9s %9s %8s" tree corner sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach key [lsort [dict keys $trees]] {
    set values [dict get $trees $key]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts $report [format "%-12s %-6s %6d %9.1f %9.1f %9.1f %8.1f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts $report ""
puts $report [format "setup wns slow %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast  %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow  %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report

report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/cts_hold_paths.txt
