# ==========================================================================
# eco_close_ports.tcl  late port registers' clock leaves after eco_close.tcl
# ==========================================================================

# The second session of the last repairs (eco_close.tcl gives the others).
# On the routes of eco_close.tcl, u_event/u_fifo/storage[0][51], a port
# register (scan_in reaches it), came 45.0 ps after the mean cclk arrival
# at SS against the bound of 44.6 ps (44.5 ps before that stage, whose
# clock changes moved the mean). It hangs on a leaf buffer of the packet
# buffer's region tree behind 53 ps of input slew. A port register later
# than port_share of the bound at SS or FF has the buffer that drives its
# clock pin take the next faster flavor, which moves no cell and changes no
# wire; a swap that takes the worst setup slack at SS under setup_floor or
# the worst hold slack at FF or SS under hold_floor, where it stood above
# them, is undone.

set ::clock_tree_built 1
set ::env(SKIP_SDC) 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_close_common.tcl
set out_name 5_7_eco_close
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$out_name.spef
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
timing_line "eco_close routes"

set port_share  0.8
set setup_floor 8.0
set hold_floor  5.0
set rounds      3

set report_dir $build_dir/reports
set report [open $report_dir/eco_close_ports.txt w]
proc say {text} {
  puts $::report $text
  utl::info FLW 811 $text
}

proc worst_setup {} { return [sta::worst_slack -max -corner slow] }
proc worst_hold {} {
  return [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
}

set port_pins [port_register_pins]
set swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set latencies [register_latencies]
  set means [register_means $latencies]
  # the driver of each late port register's clock pin, by name
  set late {}
  dict for {clock pins} $latencies {
    set limit [expr {$port_share * [clock_bound $clock]}]
    foreach pin $port_pins {
      if {![dict exists $pins $pin]} continue
      set worst -1e9
      dict for {corner time} [dict get $pins $pin] {
        set worst [expr {max($worst, $time - [dict get $means $clock $corner])}]
      }
      if {$worst <= $limit} continue
      set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        say [format "%s: %.1f ps late, its clock net has no driving cell" $pin $worst]
        continue
      }
      dict set late [[$driver getInst] getName] [list $pin $worst $limit]
    }
  }
  if {![dict size $late]} break
  set changed 0
  dict for {inst_name entry} $late {
    lassign $entry pin worst limit
    set cell [get_cells $inst_name]
    set old [master_of $cell]
    set new [faster $old]
    if {$new eq ""} {
      say [format "%s: %.1f ps late (limit %.1f ps), %s drives its clock and has no faster flavor" $pin $worst $limit $old]
      continue
    }
    set setup_before [worst_setup]
    set hold_before [worst_hold]
    swap_master $cell $new
    set setup_after [worst_setup]
    set hold_after [worst_hold]
    if {$setup_after < min($setup_before, $setup_floor) || $hold_after < min($hold_before, $hold_floor)} {
      swap_master $cell $old
      say [format "%s: %s to %s undone (setup %.1f ps, hold %.1f ps)" $inst_name $old $new $setup_after $hold_after]
      continue
    }
    incr swaps
    incr changed
    say [format "%s: %s -> %s, clock of %s (%.1f ps late, limit %.1f ps)" $inst_name $old $new $pin $worst $limit]
  }
  if {$changed == 0} break
}
say "$swaps flavor swaps"
timing_line "port leaves"

dict for {clock entry} [port_offsets $port_pins] {
  lassign $entry offset pin corner
  say [format "port registers of %s: worst %.1f ps from the mean at %s (%s), bound %.1f ps" $clock $offset $corner $pin \
         [clock_bound $clock]]
}
puts $report [format "setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report
write_db $build_dir/${out_name}_func.odb

# Function-mode setup slack for the shift-mode session (eco_vt_shift.tcl).
set out [open $build_dir/func_setup_slack_close.tcl w]
puts $out "# func_setup_slack_close.tcl  written by flow/top/eco_close_ports.tcl from ${out_name}_func.odb:"
puts $out "# function-mode setup slack at SS (ps) of each endpoint below 200 ps"
puts $out "set func_setup_slack \[dict create\]"
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -filter "direction == input" u_lane*/*] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || $slack >= 200.0} continue
  puts $out [list dict set func_setup_slack [get_full_name $pin] [format %.1f $slack]]
}
close $out
