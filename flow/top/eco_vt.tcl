# ==========================================================================
# eco_vt.tcl  threshold-voltage swaps on the final routes, without routing
# ==========================================================================

# The last stage (eco_fix.tcl) routes the die afresh and then draws the
# trunk corridors, which lie outside the router's guides; a later route
# would take them up (runs/top_eco_5.rst). Its own repairs run before that
# route, so the misses that the route itself makes are mended here by
# swapping cells between the kit's L, R and SL flavors, which share one
# footprint and pin geometry: no cell moves and no wire changes. On the
# first layout of runs/top_eco_6.rst, sign-off read:
# - data slew 341.4 ps at SS against 320 ps on three pins of one net in
#   merge node g_half[1], the same net and value as on the third layout
#   of runs/top_eco_5.rst: the route runs it longer than the estimate that
#   eco_fix.tcl's electrical repair saw. This session read that net at
#   282.5 ps at SS after one step of its driver from R to L, under the
#   sign-off figure, so each net with a pin over slew_share of the limit
#   at SS in this session's timing gets its driver in the next faster
#   flavor (R to L, L to SL), one step a round.
# - clock slew 60.6 ps at TT against 60 ps on the eight registers behind
#   one clock offset buffer (BUFx2_ASAP7_75t_R, clock_offsets.tcl), where
#   offset buffers with up to seven registers stayed under the limit.
#   Offset buffers with offset_sinks registers or more take the SL flavor.
# - shift-mode hold -0.9 ps at FF from cmd_data[16] to u_cmd/command_id[0]:
#   eco_vt_shift.tcl, which reads the function-mode setup slack that this
#   session writes.

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_5_eco_fix.spef
}
timing_line "final routes"

set slew_limit   320.0
set slew_share   0.8
set offset_sinks 7
set report_dir $build_dir/reports
set report [open $report_dir/eco_vt.txt w]
set swaps 0

proc say {text} {
  puts $::report $text
  utl::info FLW 701 $text
}

# The master of the same cell in another flavor, or "" where there is none.
proc flavor_master {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} { return "" }
  if {$old eq $flavor} { return "" }
  set cell [get_lib_cells -quiet */${stem}$flavor]
  if {[llength $cell] == 0} { return "" }
  return ${stem}$flavor
}

# Cells are STA instances; the database instance behind each is swapped.
proc swap {cell master reason} {
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { utl::error FLW 702 "no master $master" }
  $inst swapMaster $new
  incr ::swaps
  say "[get_full_name $cell]: $old -> $master ($reason)"
  return $old
}

proc master_of {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] getName]
}

# --------------------------------------------------------------------------
# Data slew
# --------------------------------------------------------------------------
set_max_transition [expr {$slew_share * $slew_limit}] [current_design]
for {set round 1} {$round <= 2} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] [list $cell $pin_name]
    }
  }
  if {[dict size $drivers] == 0} break
  dict for {inst_name entry} $drivers {
    lassign $entry cell pin_name
    set master [master_of $cell]
    set next [expr {[string match *_R $master] ? "L" : "SL"}]
    set faster [flavor_master $master $next]
    if {$faster eq ""} {
      say "$inst_name: drives $pin_name over [format %.0f [expr {$slew_share * $slew_limit}]] ps at SS, no faster flavor of $master"
      continue
    }
    swap $cell $faster "slew at $pin_name, round $round"
  }
}
set_max_transition $slew_limit [current_design]
timing_line "data slew"

# --------------------------------------------------------------------------
# Clock offset buffers
# --------------------------------------------------------------------------
foreach cell [get_cells -quiet -hierarchical *_delay*] {
  if {![regexp {(port|setup)_delay\d+$} [get_full_name $cell]]} continue
  set inst [sta::sta_to_db_inst $cell]
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set sinks [expr {[llength [[$iterm getNet] getITerms]] - 1}]
  }
  if {$sinks < $offset_sinks} continue
  set faster [flavor_master [master_of $cell] SL]
  if {$faster eq ""} continue
  swap $cell $faster "clock offset buffer with $sinks registers"
}
timing_line "offset buffers"

# --------------------------------------------------------------------------
# Result, and function-mode setup for the shift-mode session
# --------------------------------------------------------------------------
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
say "$swaps flavor swaps"
puts $report [format "setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
puts $report [format "pins over %.0f ps slew %4d" $slew_limit [regexp -all -line {\(VIOLATED\)$} $slew_text]]
close $report
write_db $build_dir/5_6_eco_vt_func.odb

set out [open $build_dir/func_setup_slack_vt.tcl w]
puts $out "# func_setup_slack_vt.tcl  written by flow/top/eco_vt.tcl from 5_6_eco_vt_func.odb:"
puts $out "# function-mode setup slack at SS (ps) of each endpoint below 200 ps"
puts $out "set func_setup_slack \[dict create\]"
set written 0
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -filter "direction == input" u_lane*/*] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || $slack >= 200.0} continue
  puts $out [list dict set func_setup_slack [get_full_name $pin] [format %.1f $slack]]
  incr written
}
close $out
utl::info FLW 703 "$written endpoints below 200 ps of function-mode setup slack"
