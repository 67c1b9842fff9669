# ==========================================================================
# eco_close_taps.tcl  shift-mode hold by faster scan clock taps
# ==========================================================================

# Sourced by eco_vt_shift.tcl in eco_close.tcl's shift-mode session, after
# its swaps of data cells. On the routes of eco_close.tcl, shift-mode hold
# from out_ready to u_event/u_tx/abort stood at -2.1 ps at FF (sign-off
# had read -2.0 ps on the layout before): its data cells are all of the R
# flavor already, and the register's clock comes 66 ps after the scan
# clock's mean arrival through the scan taps of the txclk multiplexer
# (scan_taps.tcl), two BUFx8 of the L flavor. Those taps carry the scan
# clock alone, so function mode does not see them. A tap on the capture
# clock path of an endpoint under hold_floor takes the next faster flavor;
# a swap that takes the worst shift-mode hold at FF or SS lower than it
# stood, where that was under hold_floor, or under hold_floor, is undone.

proc shift_worst_hold {} {
  return [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
}
proc next_faster {master} {
  if {[string match *_R $master]} { return [flavor_master $master L] }
  return [flavor_master $master SL]
}

set tap_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  # capture clock taps of each miss, read into names before any swap
  set taps {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor \
                    -group_path_count 50 -endpoint_path_count 1] {
      set end_name [get_full_name [$path pin]]
      set slack [sta::time_sta_ui [$path slack]]
      foreach pin [[$path target_clk_path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0 || ![regexp {(^|/)scan_tap_\d+$} [get_full_name $cell]]} continue
        if {[get_property $pin direction] ne "output"} continue
        dict set taps [get_full_name $cell] [list $end_name $slack $corner]
      }
    }
  }
  set changed 0
  dict for {name entry} $taps {
    lassign $entry end_name slack corner
    set cell [get_cells $name]
    set old [master_of $cell]
    set new [next_faster $old]
    if {$new eq ""} continue
    set before [shift_worst_hold]
    swap_master $cell $new
    set after [shift_worst_hold]
    if {$after < min($before, $hold_floor)} {
      swap_master $cell $old
      say [format "%s: %s to %s undone, shift hold %.1f ps" $name $old $new $after]
      continue
    }
    incr tap_swaps
    incr changed
    say [format "%s: %s -> %s (shift hold %.1f ps at %s on %s)" $name $old $new $slack $corner $end_name]
  }
  if {$changed == 0} break
}
say "$tap_swaps scan tap swaps"
timing_line "scan taps"
