# ==========================================================================
# report.tcl  crevasse_hca placement figures and worst paths
# ==========================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

proc unit_of {name} {
  # the top-level instance that a cell or pin belongs to
  set parts [split [string map {\\ ""} $name] "/."]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

# ------------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------------
set cells      0
set slvt       0
set flops      0
set gates      0
set cell_area  0.0
set macro_area 0.0
set lanes      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "hca_lane"} { lappend lanes $inst }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[string match ICG* [$master getName]]} { incr gates }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]

set summary [open $report_dir/summary.txt w]
puts $summary [format "cells          %8d (taps and macros aside)" $cells]
puts $summary [format "scan flops     %8d" $flops]
puts $summary [format "clock gates    %8d" $gates]
puts $summary [format "slvt share     %8.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "cell area      %8.1f um2 (taps included)" $cell_area]
puts $summary [format "macro area     %8.1f um2 (lanes and banks)" $macro_area]
puts $summary [format "core area      %8.1f um2" $core_area]
puts $summary [format "utilization    %8.1f %% (cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cell density   %8.1f %% (cells over the core outside the macros)" \
  [expr {100.0 * $cell_area / $free_area}]]

# ------------------------------------------------------------------------
# Channels between lanes
# ------------------------------------------------------------------------
set rows {}
foreach inst $lanes {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [lindex $row [expr {$i - 1}]]
    set east [lindex $row $i]
    puts $summary [format "channel        %8.3f um (%s to %s)" \
      [expr {([lindex $east 0] - [lindex $west 1]) / double($dbu)}] [lindex $west 2] [lindex $east 2]]
  }
}

# ------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------
puts $summary [format "setup wns      %8.1f ps (slow, 5%% derates, planned latency)" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup tns      %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold wns fast  %8.1f ps (planned latency)" [sta::worst_slack -min -corner fast]]

# Worst paths by unit
puts $summary "\nworst endpoints at slow: slack, start unit, end unit, start, end"
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends]
foreach path_end [lrange $path_ends 0 29] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  puts $summary [format "%8.1f  %-16s %-16s %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    [unit_of $start] [unit_of $end] $start $end]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
