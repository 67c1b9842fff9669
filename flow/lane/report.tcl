# ==========================================================================
# report.tcl  hca_lane placement figures and worst paths
# ==========================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------------
set dbu        [$block getDbUnitsPerMicron]
set cells      0
set slvt       0
set flops      0
set macros     0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match SDFH* [$master getName]]} { incr flops }
}
set summary [open $report_dir/summary.txt w]
puts $summary [format "cells          %6d (taps and macros aside)" $cells]
puts $summary [format "scan flops     %6d" $flops]
puts $summary [format "macros         %6d" $macros]
puts $summary [format "slvt share     %6.1f %%" [expr {100.0 * $slvt / $cells}]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "cell area      %8.1f um2 (taps included)" $cell_area]
puts $summary [format "macro area     %8.1f um2" $macro_area]
puts $summary [format "core area      %8.1f um2" $core_area]
puts $summary [format "utilization    %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------
puts $summary [format "setup wns      %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup tns      %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold wns fast  %8.1f ps (ideal clocks)" [sta::worst_slack -min -corner fast]]

# Worst paths by unit and depth
puts $summary "\nworst endpoints at slow: slack, levels, start, end"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set pins  [lreverse [[$path_end path] pins]]
    set names [lmap pin $pins {get_full_name $pin}]
    set first [lsearch -all -regexp $names {/(CLK|clk|rclk|wclk)$}]
    set first [expr {[llength $first] ? [lindex $first end] + 1 : 0}]
    set levels 0
    set last ""
    foreach pin [lrange $pins $first end-1] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} continue
        set inst [$db_pin getInst]
        if {$inst ne $last} { incr levels; set last $inst }
    }
    puts $summary [format "%8.1f %3d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [expr {max(0, $levels - 1)}] \
        [lindex $names $first] [lindex $names end]]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
