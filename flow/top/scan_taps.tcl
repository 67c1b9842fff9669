# ==========================================================================
# scan_taps.tcl  buffer chains on the scan clock taps (sourced by
#                eco_shift.tcl, right after the taps are made)
# ==========================================================================

# A tap leaves its twin at the corridor's far end, beside the lane's pin.
# One farther than tap_reach from that end gets a chain of buffers, one
# every tap_span at most, the first 2 um out and the last 5 um short of
# the multiplexer. A buffer that would fall on a lane moves to the lane's
# edge nearest the multiplexer, since the tap's wire crosses the lanes on
# M6 and M7 but its cells cannot stand there.
#
# The chains were built in the last stage (eco_fix.tcl) until then, after
# the flow's only shift-mode hold repair, so that repair never saw the
# delay they add to the txclk and lclk trees in shift mode. The output
# FIFO's write pointer then missed hold into its synchronizer on the txclk
# tree by 49.1 ps at SS at sign-off (runs/top_eco_5.rst, third layout).
# Built here, the shift-mode repair that follows times them.
#
# Needs: block, build_dir (trunk_corridors.tcl), ::eco_keep_wires (the
# tapped trunk nets).

set tap_reach  40.0
set tap_span   70.0
set tap_buffer BUFx8_ASAP7_75t_L
set tap_dbu    [$block getDbUnitsPerMicron]
set tap_wide   [[[$block findNonDefaultRule trunk_wide] getLayerRule [[ord::get_db_tech] findLayer M6]] getWidth]

set trunk_corridors [dict create]
source $build_dir/trunk_corridors.tcl

proc tap_um {value} { return [expr {$value / double($::tap_dbu)}] }

proc tap_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc tap_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the free ends of a recorded corridor (centre lines in dbu)
proc tap_free_ends {rects} {
  set half [expr {$::tap_wide / 2}]
  set count [dict create]
  set points {}
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {$layer eq "M6"} {
      set yc [expr {($y1 + $y2) / 2}]
      set a [list [expr {$x1 + $half}] $yc]
      set b [list [expr {$x2 - $half}] $yc]
    } else {
      set xc [expr {($x1 + $x2) / 2}]
      set a [list $xc [expr {$y1 + $half}]]
      set b [list $xc [expr {$y2 - $half}]]
    }
    dict incr count $a
    dict incr count $b
    lappend points $a $b
  }
  set ends {}
  foreach point [lsort -unique $points] {
    if {[dict get $count $point] == 1} { lappend ends $point }
  }
  return $ends
}

set tap_lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hca_lane"} continue
  set box [$inst getBBox]
  lappend tap_lane_boxes [list [tap_um [$box xMin]] [tap_um [$box yMin]] [tap_um [$box xMax]] [tap_um [$box yMax]]]
}

proc tap_off_lanes {x y px py} {
  foreach box $::tap_lane_boxes {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set best ""
    foreach candidate [list [list [expr {$x1 - 1.0}] $y] [list [expr {$x2 + 1.0}] $y] \
                            [list $x [expr {$y1 - 1.0}]] [list $x [expr {$y2 + 1.0}]]] {
      lassign $candidate cx cy
      set cost [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$best eq "" || $cost < $best} { set best $cost; set moved $candidate }
    }
    return $moved
  }
  return [list $x $y]
}

set tap_count 0
foreach net_name [lsort -unique $::eco_keep_wires] {
  set net [$block findNet $net_name]
  if {![dict exists $trunk_corridors $net_name]} { utl::error FLW 610 "no recorded corridor for tapped net $net_name" }
  set ends [tap_free_ends [dict get $trunk_corridors $net_name]]
  if {[llength $ends] != 2} { utl::error FLW 611 "the recorded corridor of $net_name has [llength $ends] free ends, not two" }
  set driver [$net getFirstOutput]
  set far_end [lindex [lsort -integer -index 0 [lmap end $ends { list [tap_distance $end [tap_pin_point $driver]] $end }]] end 1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {u_lclk_mux|u_txclk_mux} [$inst getName]]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign $far_end cx cy
    lassign [tap_pin_point $iterm] px py
    set reach [tap_um [tap_distance $far_end [list $px $py]]]
    if {$reach <= $tap_reach} {
      utl::info FLW 612 [format "tap %s on %s: %.1f um from its twin's end, no buffer" $pin_name $net_name $reach]
      continue
    }
    set count [expr {int(ceil($reach / $tap_span))}]
    set dx [tap_um [expr {$px - $cx}]]
    set dy [tap_um [expr {$py - $cy}]]
    unset_dont_touch [get_nets $net_name]
    for {set k 0} {$k < $count} {incr k} {
      set along [expr {$k == 0 ? 2.0 : $k * $reach / $count}]
      if {$count > 1 && $k == $count - 1} { set along [expr {$reach - 5.0}] }
      set run_x [expr {min($along, abs($dx))}]
      set run_y [expr {max(0.0, $along - abs($dx))}]
      set bx [expr {[tap_um $cx] + ($dx < 0 ? -$run_x : $run_x)}]
      set by [expr {[tap_um $cy] + ($dy < 0 ? -$run_y : $run_y)}]
      lassign [tap_off_lanes $bx $by [tap_um $px] [tap_um $py]] bx by
      # Each buffer goes in just before the multiplexer's pin, so the
      # chain grows from the twin outward.
      set buffer_name "scan_tap_[incr tap_count]"
      insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $pin_name] \
        -location [list $bx $by] -buffer_name $buffer_name -net_name ${buffer_name}_clk
      [$iterm getNet] setSigType CLOCK
    }
    set_dont_touch [get_nets $net_name]
    utl::info FLW 613 [format "tap %s on %s: %.1f um from its twin's end, %d buffers (%s)" $pin_name $net_name $reach $count $tap_buffer]
  }
}
utl::info FLW 614 "$tap_count scan tap buffers"
