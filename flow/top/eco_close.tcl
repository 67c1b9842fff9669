# ==========================================================================
# eco_close.tcl  last repairs on the final routes: port clocks, long wires
#                and input hold, routed incrementally and extracted
# ==========================================================================

# Causes, as the sign-off of the layout of runs/make_signoff_3.rst found
# them (build of eco_vt.tcl's database, function mode):
# - cclk port skew 106.8 ps at SS against 44.6 ps at u_cmd/address[4],
#   behind two setup_delay buffers of clock_offsets.tcl. That stage judged
#   the register's offset before the die was routed, when the buffers'
#   new nets had no parasitics; routed, the two BUFx2 took 128 ps. A port
#   register's clock is set back to its leaf here when it lies past the
#   bound's port_share.
# - hold -13.2 ps at FF on cmd_data into u_cmd (write_data, address). The
#   earlier sessions read the SDC before the parasitics, so the input
#   delays counted from the register chosen as the mean arrival without
#   wires (u_cmd/address[3], 9 ps later at FF than the mean once routed).
#   This session reads the SDC after the parasitics, as sign-off does.
#   Its hold misses get delay buffers where the setup paths through the
#   same pin keep hold_setup_room (the input's own branch, ahead of the
#   multiplexer where cmd_valid joins), and hold buffers that earlier
#   repairs put on setup paths while the registers were clocked late go
#   where hold allows.
# - setup -37.9 ps at SS from lane 3's cfg_rdata[26] into u_cmd, whose last
#   placement buffer, a BUFx2, drives 111 um of wire (82 ps on the wire,
#   263 ps of slew at the AO22 behind it), and up to -25.3 ps from
#   hop_valid into u_cmd's reply queue along 480 um of BUFx6f repeaters.
#   A net on a path under setup_goal whose wire takes more than
#   wire_split at SS gets a buffer halfway along it.
# - clock slew 62.5 ps at TT against 60 ps at u_cmd/write_data[2]/CLK,
#   behind a clock offset buffer (BUFx2 of the R flavor) with a long wire:
#   an offset buffer whose registers see more than slew_floor at SS takes
#   the SL flavor.
# After the long wires, eco_close_skew.tcl delays early clock leaves, takes
# offset buffers out of late registers and puts delay buffers on the scan
# inputs into the lanes (its header gives the causes).
# The new cells are legalized around the others and only the nets that
# changed are routed (eco_common.tcl); the trunks keep their wires. The
# routed database is written, and then the routes are extracted. The
# misses left are mended in eco_close_swaps.tcl by flavor swaps on that
# database and these parasitics.

set ::clock_tree_built 1
set ::env(SKIP_SDC) 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_close_common.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set in_spef  $build_dir/5_5_eco_fix.spef
set out_name 5_7_eco_close
foreach corner {slow fast} {
  read_spef -corner $corner $in_spef
}
# The SDC's mean clock arrivals are measured on the routed wires.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
timing_line "final routes"

set port_share   0.8
set setup_goal   10.0
set wire_split   40.0
set split_buffer BUFx6f_ASAP7_75t_SL
set split_fanout 2
set hold_margin  8.0
set hold_rounds  6
set hold_setup_room 80.0
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_floor   5.0
set setup_floor  8.0
set slew_floor   52.0
set swap_rounds  12

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
set report [open $report_dir/eco_close.txt w]

proc say {text} {
  puts $::report $text
  utl::info FLW 801 $text
}

# --------------------------------------------------------------------------
# Port registers and clock offsets
# --------------------------------------------------------------------------
# The offset buffers in front of a clock pin, nearest first.
proc offset_chain {pin_name} {
  set chain {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {(^|/)(setup|port)_delay\d+$} [$inst getName]]} break
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

proc remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

eco_begin

set port_pins [port_register_pins]
set latencies [register_latencies]
set means [register_means $latencies]
set removed 0
dict for {clock pins} $latencies {
  set bound [clock_bound $clock]
  foreach pin $port_pins {
    if {![dict exists $pins $pin]} continue
    set late 0.0
    dict for {corner time} [dict get $pins $pin] {
      set late [expr {max($late, $time - [dict get $means $clock $corner])}]
    }
    if {$late <= $port_share * $bound} continue
    set chain [offset_chain $pin]
    set shared 0
    foreach inst $chain {
      # a buffer that clocks other registers too stays
      if {[llength [[[$inst findITerm Y] getNet] getITerms]] > 2} { set shared 1 }
    }
    if {![llength $chain] || $shared} {
      say [format "port register %s: %.1f ps late (bound %.1f ps), no own offset buffer to take out" $pin $late $bound]
      continue
    }
    say [format "port register %s: %.1f ps late (bound %.1f ps), %d offset buffers taken out: %s" $pin $late $bound \
           [llength $chain] [lmap inst $chain { $inst getName }]]
    foreach inst $chain { remove_buffer $inst; incr removed }
  }
}
say "$removed clock offset buffers taken out"
timing_line "port clocks"


# --------------------------------------------------------------------------
# Hold buffers on setup paths
# --------------------------------------------------------------------------
# The earlier hold repairs put buffers on the command inputs' paths while
# their registers were clocked late; with the clocks back, a hold buffer
# on a path under setup_goal goes where every endpoint that it reaches
# keeps hold_margin plus its delay at both corners.
proc hold_buffer {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} { return 0 }
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  return 1
}
proc worst_hold_from {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      foreach corner {slow fast} {
        set paths [find_timing_paths -to $end -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
      }
    }
  }
  return $worst
}
set candidates {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_goal \
                -group_path_count 200 -endpoint_path_count 1] {
  set end_name [get_full_name [get_property $path endpoint]]
  set previous_time ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [hold_buffer $cell] && $previous_time ne ""} {
        dict set candidates [get_full_name $cell] [list [expr {$time - $previous_time}] $end_name]
      }
    }
    set previous_time $time
  }
}
set unbuffered 0
dict for {name entry} $candidates {
  lassign $entry delay end_name
  set cell [get_cells $name]
  set hold [worst_hold_from $cell]
  if {$hold < $hold_margin + $delay} {
    say [format "%s: hold buffer of %.1f ps on the path to %s kept, hold %.1f ps" $name $delay $end_name $hold]
    continue
  }
  remove_buffer [sta::sta_to_db_inst $cell]
  incr unbuffered
  say [format "%s: hold buffer of %.1f ps on the path to %s taken out, hold was %.1f ps" $name $delay $end_name $hold]
}
say "$unbuffered hold buffers taken out"
timing_line "hold buffers"

# --------------------------------------------------------------------------
# Long wires on setup paths
# --------------------------------------------------------------------------
# Paths are read into names before any edit, since an edit leaves them stale.
set long_wires {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_goal \
                -group_path_count 200 -endpoint_path_count 1] {
  set previous ""
  set previous_time 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" && ![sta::is_clock $pin]
        && [get_property $previous direction] eq "output"} {
      set wire [expr {$time - $previous_time}]
      if {$wire > $wire_split} {
        dict set long_wires [get_full_name $pin] [list [get_full_name $previous] $wire]
      }
    }
    set previous $pin
    set previous_time $time
  }
}
set split 0
dict for {load_name entry} $long_wires {
  lassign $entry driver_name wire
  set load   [sta::sta_to_db_pin [get_pins $load_name]]
  set driver [sta::sta_to_db_pin [get_pins $driver_name]]
  if {[[$load getNet] getSigType] eq "CLOCK"} continue
  # On a net with many loads the wire delay is the net's own; a buffer
  # in front of one load would not shorten it.
  if {[llength [[$load getNet] getITerms]] > $split_fanout + 1} continue
  set db [$driver getBBox]
  set lb [$load getBBox]
  set location [list [expr {([$db xMin] + [$db xMax] + [$lb xMin] + [$lb xMax]) / 4.0 / $dbu}] \
                     [expr {([$db yMin] + [$db yMax] + [$lb yMin] + [$lb yMax]) / 4.0 / $dbu}]]
  insert_buffer -load_pins [get_pins $load_name] -buffer_cell $split_buffer -location $location \
    -buffer_name wire_split -net_name wire_split_net
  incr split
  say [format "%s: %.1f ps of wire from %s, buffer at %.1f %.1f" $load_name $wire $driver_name {*}$location]
}
say "$split long wires split"
timing_line "long wires"

# cclk skew across the block and scan input hold into the lanes
source [file dirname [info script]]/eco_close_skew.tcl

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------
# Each endpoint under hold_margin at FF or SS gets a delay buffer in front
# of the pin of its worst hold path through which the setup paths keep the
# most slack, one a round. The resizer's hold repair put its buffers at the
# registers' data pins, behind the multiplexers where cmd_valid's setup
# path joins the data, and took that path to -47.1 ps once routed.
# The data input pins of a path, as names; a path end goes stale once the
# timer updates, so it is read before any slack query.
proc data_input_pins {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    if {[llength [get_cells -quiet -of_objects $pin]] == 0} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(hca_lane|fakeram)} [get_property $cell ref_name]]} continue
    # the path's input port is no cell pin
    if {![llength [get_pins -quiet [get_full_name $pin]]]} continue
    lappend names [get_full_name $pin]
  }
  return $names
}
proc hold_pin {pin_names} {
  set best ""
  set best_slack $::hold_setup_room
  foreach name $pin_names {
    set pin [get_pins $name]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack]} continue
    if {$slack >= $best_slack} {
      set best [get_full_name $pin]
      set best_slack $slack
    }
  }
  return $best
}
set hold_buffers 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
      set end_name [get_full_name [get_property $path endpoint]]
      if {[dict exists $misses $end_name]} continue
      dict set misses $end_name [list [get_property $path slack] $corner [data_input_pins $path]]
    }
  }
  if {![dict size $misses]} break
  dict for {end_name entry} $misses {
    dict set misses $end_name [lreplace $entry 2 2 [hold_pin [lindex $entry 2]]]
  }
  set used {}
  set inserted 0
  dict for {end_name entry} $misses {
    lassign $entry slack corner pin_name
    if {$pin_name eq ""} {
      say [format "hold %s: %.1f ps at %s, no pin keeps %.0f ps of setup" $end_name $slack $corner $hold_setup_room]
      continue
    }
    if {$pin_name in $used} continue
    lappend used $pin_name
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $hold_buffer_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_close -net_name hold_close_net
    incr inserted
    say [format "hold %s: %.1f ps at %s, buffer in front of %s (setup %.1f ps)" $end_name $slack $corner \
           $pin_name [get_property [get_pins $pin_name] slack_max]]
  }
  incr hold_buffers $inserted
  timing_line "hold round $round"
  if {$inserted == 0} break
}
say "$hold_buffers hold buffers added"

eco_end

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------
set trunk_routes [dict create]
source $build_dir/trunk_routes.tcl
set trunk_before [dict create]
source [file dirname [info script]]/trunk_shapes.tcl
dict for {name trunk} $trunk_routes {
  foreach net_name [dict get $trunk nets] {
    dict set trunk_before $net_name [lsort [net_shapes [$block findNet $net_name]]]
  }
}
set drt_messages [eco_detailed_route $report_dir/drc_eco_close.rpt 0]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]
say "detailed routing left $violations violations"
set changed_trunks {}
dict for {net_name shapes} $trunk_before {
  if {[lsort [net_shapes [$block findNet $net_name]]] ne $shapes} { lappend changed_trunks $net_name }
}
if {[llength $changed_trunks]} {
  utl::error FLW 802 "the route changed the wires of trunk nets $changed_trunks"
}
say "[dict size $trunk_before] trunk nets keep their wires"

# The database is written before extraction, which drops the router's
# metal patches; the flavor swaps follow in eco_close_swaps.tcl on this
# database and the parasitics written here.
write_db $build_dir/${out_name}_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$out_name.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$out_name.spef }
timing_line "extracted"
puts $report [format "drc violations  %8s"      $violations]
puts $report [format "setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
close $report
