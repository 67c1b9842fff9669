# ==========================================================================
# clock_offsets.tcl  leaf delays on the routed top: early port registers
#                    and early capture registers of setup misses
# ==========================================================================

# Sourced by eco_fix.tcl inside its ECO (after eco_begin), with the routed
# wires' parasitics read at both corners and the function-mode SDC, whose
# library (sdc.tcl) gives the registers' clock latencies.
#
# Port registers. A register that an input port reaches, or that reaches an
# output port, must have its clock within 5% of the period of the mean
# arrival of its clock's registers (30 ps at least) at every corner. On
# the top of runs/top_eco_4.rst, 12 of the 67 cclk port registers were
# early at SS (u_bunch's close_tag copies at 399.5 ps against a mean of
# 452.0 ps and a bound of 44.6 ps): they hang on the first leaves of the
# west always-on tree, and the tree stage's port balance covered only the
# command port. An early one gets a buffer in front of its clock pin, one
# for the registers of each leaf net, until it lies within offset_share of
# the bound at both corners.
#
# Setup misses. An endpoint that misses setup at SS while its register is
# clocked early gets a buffer in front of its clock pin, where the paths
# from that register keep offset_room of setup at SS and the paths into it
# keep offset_room of hold at both corners once it is in.
#
# Each buffer is timed once it is in; one that does not help, or that takes
# a register or a path past its bound, is taken out again. The nets that
# the buffers add have no parasitics until the die is routed and extracted
# again, so each bound keeps offset_room in hand.

set offset_buffer  BUFx2_ASAP7_75t_R
set offset_share   0.6
set offset_room    10.0
set offset_rounds  3
set setup_buffers  5

proc offset_ps {seconds} { return [expr {$seconds * 1e12}] }

# Clock pins of registers on port paths, as full names.
proc port_register_pins {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    if {[get_full_name $port] in $sources} continue
    lappend inputs $port
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    dict set found [get_full_name [[$end target_clk_path] pin]] 1
  }
  set outputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} { lappend outputs $port }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[get_property $pin direction] eq "input"} { dict set found [get_full_name $pin] 1 }
  }
  return [dict keys $found]
}

# {clock {pin_name {corner ps}}} for every register of the top, and
# {clock {corner ps}} for the means.
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found $clock [get_full_name $pin] [dict map {corner time} $corners { offset_ps $time }]
    }
  }
  return $found
}

proc register_means {latencies} {
  set means {}
  dict for {clock pins} $latencies {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend sums $corner $time }
    }
    dict set means $clock [dict map {corner values} $sums {
      expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
  }
  return $means
}

proc clock_bound {clock} {
  set period [get_property [get_clocks $clock] period]
  return [expr {max(0.05 * $period, 30.0)}]
}

# Offset of a register from its clock's mean, ps, at each corner.
proc register_offsets {latencies means clock pin} {
  set offsets {}
  dict for {corner time} [dict get $latencies $clock $pin] {
    dict set offsets $corner [expr {$time - [dict get $means $clock $corner]}]
  }
  return $offsets
}

# A buffer in front of the clock pins given (one leaf net), placed at
# their centroid. Returns the buffer's instance.
proc insert_clock_delay {pin_names label} {
  global offset_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach name $pin_names {
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $pin_names]
  set location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
  insert_buffer -load_pins [get_pins $pin_names] -buffer_cell $offset_buffer \
    -location $location -buffer_name $label -net_name ${label}_clk
  set pin [sta::sta_to_db_pin [get_pins [lindex $pin_names 0]]]
  set net [$pin getNet]
  $net setSigType CLOCK
  foreach name $pin_names { lappend ::delayed_clock_pins $name }
  return [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
}

proc remove_clock_delay {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc leaf_net_name {pin_name} {
  return [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getName]
}

proc worst_from {clock_pin side corner} {
  set paths [find_timing_paths -from [get_pins $clock_pin] -path_delay $side -corner $corner \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# Function mode uses the data input alone, so the scan input's hold is
# left to the repair that follows.
proc worst_into {inst_name side corner} {
  set pins [get_pins -quiet "$inst_name/D"]
  if {![llength $pins]} { return 1e9 }
  set paths [find_timing_paths -to $pins -path_delay $side -corner $corner \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------
set delayed_clock_pins {}
set port_pins [port_register_pins]
set latencies [register_latencies]
set means [register_means $latencies]
set port_clocks {}
dict for {clock pins} $latencies {
  foreach pin $port_pins {
    if {[dict exists $pins $pin]} { dict lappend port_clocks $clock $pin }
  }
}
set offset_count 0
dict for {clock pins} $port_clocks {
  set bound [clock_bound $clock]
  set goal [expr {$offset_share * $bound}]
  set worst 0.0
  foreach pin $pins {
    dict for {corner offset} [register_offsets $latencies $means $clock $pin] {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  say [format "port registers of %s: %d, worst %.1f ps from the mean (bound %.1f ps, goal %.1f ps)" \
         $clock [llength $pins] $worst $bound $goal]
  for {set round 0} {$round < $offset_rounds} {incr round} {
    # early registers by leaf net; a register late at either corner is left
    set early {}
    foreach pin $pins {
      set offsets [register_offsets $latencies $means $clock $pin]
      set low  [tcl::mathfunc::min {*}[dict values $offsets]]
      set high [tcl::mathfunc::max {*}[dict values $offsets]]
      if {$low >= -$goal || $high > 0.5 * $goal} continue
      dict lappend early [leaf_net_name $pin] $pin
    }
    if {[dict size $early] == 0} break
    set inserted {}
    dict for {net group} $early {
      lappend inserted [list [insert_clock_delay $group port_delay] $group]
      incr offset_count
    }
    set before $latencies
    set latencies [register_latencies]
    set means [register_means $latencies]
    foreach entry $inserted {
      lassign $entry buffer group
      set pin [lindex $group 0]
      set was [register_offsets $before $means $clock $pin]
      set now [register_offsets $latencies $means $clock $pin]
      set gain [expr {[dict get $now slow] - [dict get $was slow]}]
      set late [tcl::mathfunc::max {*}[dict values $now]]
      set hold 1e9
      foreach member $group {
        foreach corner {fast slow} {
          set hold [expr {min($hold, [worst_into [file dirname $member] min $corner])}]
        }
      }
      if {$gain <= 0.0 || $late > $goal || $hold < $offset_room} {
        say [format "%s on %s: %.1f ps at SS, hold into its registers %.1f ps, taken out" \
               [$buffer getName] $pin $gain $hold]
        remove_clock_delay $buffer
        incr offset_count -1
      } else {
        say [format "%s in front of %d port registers (%s ...): +%.1f ps at SS, now %.1f ps (SS) and %.1f ps (FF) from the mean" \
               [$buffer getName] [llength $group] $pin $gain [dict get $now slow] [dict get $now fast]]
      }
    }
    set latencies [register_latencies]
    set means [register_means $latencies]
  }
  set worst 0.0
  foreach pin $pins {
    dict for {corner offset} [register_offsets $latencies $means $clock $pin] {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  say [format "port registers of %s: worst %.1f ps from the mean after the delays" $clock $worst]
}

# --------------------------------------------------------------------------
# Setup misses
# --------------------------------------------------------------------------
# The paths are listed first, since an edit leaves them stale.
set misses {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$offset_room / 2}] \
                -group_path_count 50 -endpoint_path_count 1] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set tried {}
foreach miss $misses {
  lassign $miss end_name slack
  if {[file tail $end_name] ne "D"} continue
  set inst_name [file dirname $end_name]
  set clock_pin $inst_name/CLK
  if {![llength [get_pins -quiet $clock_pin]] || $inst_name in $tried} continue
  lappend tried $inst_name
  set from_slack [worst_from $clock_pin max slow]
  set hold_fast [worst_into $inst_name min fast]
  set hold_slow [worst_into $inst_name min slow]
  set room [expr {min($from_slack, $hold_fast, $hold_slow) - $offset_room}]
  if {$room < $offset_room / 2 - $slack} {
    say [format "setup %s: %.1f ps, left (from it %.1f ps setup, into it %.1f / %.1f ps hold FF / SS)" \
           $end_name $slack $from_slack $hold_fast $hold_slow]
    continue
  }
  set added {}
  for {set step 0} {$step < $setup_buffers} {incr step} {
    lappend added [insert_clock_delay [list $clock_pin] setup_delay]
    set now [get_property [lindex [find_timing_paths -to [get_pins $end_name] -path_delay max -corner slow \
                                     -group_path_count 1 -endpoint_path_count 1] 0] slack]
    set from_now [worst_from $clock_pin max slow]
    set fast_now [worst_into $inst_name min fast]
    set slow_now [worst_into $inst_name min slow]
    set port_ok 1
    if {$clock_pin in $port_pins} {
      set latencies [register_latencies]
      set means [register_means $latencies]
      dict for {clock pins} $latencies {
        if {![dict exists $pins $clock_pin]} continue
        dict for {corner offset} [register_offsets $latencies $means $clock $clock_pin] {
          if {abs($offset) > $offset_share * [clock_bound $clock]} { set port_ok 0 }
        }
      }
    }
    # A delayed register stays within the insertion limit (clock_retap.tcl).
    if {min($from_now, $fast_now, $slow_now) < $offset_room || !$port_ok || $now <= $slack
        || ![insertion_ok $clock_pin]} {
      remove_clock_delay [lindex $added end]
      set added [lrange $added 0 end-1]
      break
    }
    set slack $now
    if {$slack >= $offset_room / 2} break
  }
  set offset_count [expr {$offset_count + [llength $added]}]
  say [format "setup %s: %d buffers on its clock, %.1f ps (from it %.1f ps setup, into it %.1f / %.1f ps hold FF / SS)" \
         $end_name [llength $added] $slack [worst_from $clock_pin max slow] \
         [worst_into $inst_name min fast] [worst_into $inst_name min slow]]
}
say "$offset_count clock delay buffers"
