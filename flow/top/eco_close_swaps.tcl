# ==========================================================================
# eco_close_swaps.tcl  flavor swaps on the routes of eco_close.tcl
# ==========================================================================

# The second session of the last repairs. It reads the database that
# eco_close.tcl wrote after its incremental route and before extraction,
# so that the router's metal patches stay, with the parasitics extracted
# there. eco_close_aon.tcl first clocks the lanes' cclk_aon pins ahead of
# their cclk pins. The misses left are mended by flavor swaps, which move no cell
# and change no wire (as eco_vt.tcl): setup by faster flavors on the worst
# paths, hold by slower ones, and clock offset buffers with a slow output
# slew by the SL flavor.

set ::clock_tree_built 1
set ::env(SKIP_SDC) 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_close_common.tcl
set_dont_use $dont_use_cells
set out_name 5_7_eco_close
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$out_name.spef
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
timing_line "eco_close routes"

set setup_goal   10.0
set hold_floor   5.0
set setup_floor  8.0
set slew_floor   52.0
set swap_rounds  12

set report_dir $build_dir/reports
set report [open $report_dir/eco_close_swaps.txt w]
proc say {text} {
  puts $::report $text
  utl::info FLW 821 $text
}
set port_pins [port_register_pins]

# The lanes' cclk_aon pins ahead of their cclk pins (eco_close_aon.tcl)
source [file dirname [info script]]/eco_close_aon.tcl

# --------------------------------------------------------------------------
# Flavor swaps on the routes
# --------------------------------------------------------------------------
# Data cells of a path that can take another flavor: no register, latch,
# clock gate or lane.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} continue
    if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG|hca_lane|fakeram)} [master_of $cell]]} continue
    lappend cells $cell
  }
  return $cells
}

# worst slack (ps) of the given side over the endpoints that a cell reaches
proc reached_worst {cell side} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      foreach corner {slow fast} {
        set paths [find_timing_paths -to $end -path_delay $side -corner $corner \
                     -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
      }
    }
  }
  return $worst
}

set swaps 0
# setup: cells of the worst paths take the next faster flavor, worst
# delay first; a swap that leaves an endpoint that the cell reaches under
# hold_floor is undone
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_goal \
                  -group_path_count 100 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [path_cells $path]]
  }
  if {![llength $misses]} break
  set changed 0
  foreach miss $misses {
    lassign $miss end_name slack cells
    foreach cell $cells {
      set old [master_of $cell]
      set new [faster $old]
      if {$new eq ""} continue
      swap_master $cell $new
      if {[reached_worst $cell min] < $hold_floor} {
        swap_master $cell $old
        continue
      }
      incr swaps
      incr changed
      say [format "%s: %s -> %s (setup %.1f ps at %s)" [get_full_name $cell] $old $new $slack $end_name]
      break
    }
  }
  timing_line "setup swaps $round"
  if {$changed == 0} break
}

# hold: cells of the worst hold paths take the next slower flavor; a swap
# that leaves an endpoint that the cell reaches under setup_floor is undone
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor \
                    -group_path_count 100 -endpoint_path_count 1] {
      lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $corner \
                        [path_cells $path]]
    }
  }
  if {![llength $misses]} break
  set changed 0
  foreach miss $misses {
    lassign $miss end_name slack corner cells
    foreach cell $cells {
      set old [master_of $cell]
      set new [slower $old]
      if {$new eq ""} continue
      swap_master $cell $new
      if {[reached_worst $cell max] < $setup_floor} {
        swap_master $cell $old
        continue
      }
      incr swaps
      incr changed
      say [format "%s: %s -> %s (hold %.1f ps at %s on %s)" [get_full_name $cell] $old $new $slack $corner $end_name]
      break
    }
  }
  timing_line "hold swaps $round"
  if {$changed == 0} break
}

# clock slew: an offset buffer whose registers see more than slew_floor
# at SS (the limit is 60 ps at TT) takes the SL flavor
foreach cell [get_cells -quiet -hierarchical *_delay*] {
  if {![regexp {(port|setup)_delay\d+$} [get_full_name $cell]]} continue
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  if {$worst <= $slew_floor} continue
  set new [flavor_master [master_of $cell] SL]
  if {$new eq ""} continue
  set old [master_of $cell]
  swap_master $cell $new
  incr swaps
  say [format "%s: %s -> %s (clock slew %.1f ps at SS)" [get_full_name $cell] $old $new $worst]
}
say "$swaps flavor swaps"
timing_line "swaps"

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------
dict for {clock entry} [port_offsets $port_pins] {
  lassign $entry offset pin corner
  say [format "port registers of %s: worst %.1f ps from the mean at %s (%s), bound %.1f ps" $clock $offset $corner $pin \
         [clock_bound $clock]]
}
set_max_transition 320.0 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
puts $report [format "setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
puts $report [format "pins over 320 ps slew %4d" [regexp -all -line {\(VIOLATED\)$} $slew_text]]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/eco_close_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/eco_close_hold_paths.txt
write_db $build_dir/${out_name}_swapped.odb
