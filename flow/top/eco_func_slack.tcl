# ==========================================================================
# eco_func_slack.tcl  function-mode setup slack of each endpoint, for the
#                     shift-mode hold repair that follows
# ==========================================================================

# The shift-mode session sees only the shift constraints, so a hold buffer
# that it puts on a function path costs function-mode setup that it cannot
# see. On the rebuilt top the shift session's hold buffers on the command
# inputs (seven BUFx2 on cmd_data[25], placed about 19 um apart) took
# function-mode setup at SS from +0.1 ps to -222.2 ps once routed
# (runs/top_eco_4.rst). This session writes the function-mode setup slack
# of every endpoint below 200 ps, so that the shift session leaves alone
# the endpoints whose setup cannot pay for their hold buffers.

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]
set input_odb [file rootname [file tail $::env(LOAD_ODB)]]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$input_odb.spef
}

set limit 200.0
set endpoints {}
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -filter "direction == input" u_lane*/*]] {
  lappend endpoints [get_full_name $pin]
}
set out [open $build_dir/func_setup_slack.tcl w]
puts $out "# func_setup_slack.tcl  written by flow/top/eco_func_slack.tcl from $input_odb.odb:"
puts $out "# function-mode setup slack at SS (ps) of each endpoint below $limit ps"
puts $out "set func_setup_slack \[dict create\]"
set written 0
set seen 0
foreach name [lsort -unique $endpoints] {
  set slack [get_property [get_pins $name] slack_max]
  if {$slack eq "" || ![string is double -strict $slack]} continue
  incr seen
  if {$slack >= $limit} continue
  puts $out [list dict set func_setup_slack $name [format %.1f $slack]]
  incr written
}
close $out
if {$seen == 0} {
  utl::error FLW 520 "no endpoint had a function-mode setup slack"
}
utl::info FLW 521 "$written of $seen timed endpoints below $limit ps of function-mode setup slack (setup slow [format %.1f [sta::worst_slack -max -corner slow]] ps)"
