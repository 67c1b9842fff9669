# ==========================================================================
# clock_retap.tcl  late branches of the top's region trees moved up to
#                  their region's root net
# ==========================================================================

# Sourced by eco_fix.tcl inside its ECO (after eco_begin), with the routed
# wires' parasitics read at both corners and the function-mode SDC, whose
# library (sdc.tcl) gives the clock arrivals.
#
# Cause. On the release layout (runs/top_eco_6.rst) the latest cclk sinks
# were 16 report_tag registers of u_event/u_flags, 581.4 to 653.8 ps late
# with OCV at SS against the insertion limit of 595 ps, while the packet
# buffer's other 1,993 registers lay at 471.2 to 540.6 ps. The registers
# capture the lanes' truncation tags and stand in the spine, 100 to 230 um
# west of the packet buffer's trunk end at x = 486 um. The tree builder
# reached them through its H-tree east of the trunk end, six BUFx12f stages
# out to x = 589 um and back to 529 um, and then through the long-wire
# repeaters that repair put on the way west (wire11633, wire11634).
#
# Fix. In each region tree, the highest clock buffers whose every sink
# lies later than retap_limit at SS take their clock from the region's root
# net (the output of the buffer that heads the region), through a buffer of
# their own (retap_feed_N) beside the head, so that the branch skips the
# detour. A first build connected each branch straight to a net partway up
# its path, the nearest whose estimate kept the branch within the region's
# other sinks; that loaded clkbuf_1_0_1 with about 180 um of wire that the
# session could not time, the packet buffer's registers below it came 40
# to 50 ps later at FF, and function hold missed by 27.2 ps there
# (runs/top_eco_7.rst). A move that does not take the branch's latest sink
# at least retap_gain earlier is undone. The new nets have no parasitics
# until the die is routed and extracted again, so the limit keeps 35 ps in
# hand below 595 ps.
#
# The same limit bounds the clock offset buffers of clock_offsets.tcl
# (insertion_ok), which delay capture registers for setup.

set retap_limit 560.0
set retap_gain   20.0
set retap_roots  {buffer_trunk_end merge_trunk_end aon_top_tree aon_east_head}

# Late arrival in ps of cclk's rising edge at a pin, at SS with the SDC's
# derates, or "" where the clock does not reach it.
proc late_cclk_ps {pin_name} {
  # Database names carry escaped brackets, and the timer's full names none.
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {[llength $pin] == 0} { return "" }
  set late ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner mark
    if {$clock eq "cclk" && $corner eq "slow" && $mark eq "rise"} {
      set late [expr {$seconds * 1e12}]
    }
  }
  return $late
}

# Whether a register clock pin stays within the insertion limit.
proc insertion_ok {pin_name} {
  sta::worst_slack_cmd max
  set late [late_cclk_ps $pin_name]
  return [expr {$late eq "" || $late <= $::retap_limit}]
}

proc is_tree_buffer {inst} {
  return [regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Clock pins of the sinks below a tree buffer, as full names.
proc retap_sinks {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} { return {} }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_tree_buffer $load]} {
      lappend sinks {*}[retap_sinks $load]
    } else {
      lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# {earliest latest} late arrival over pins, ps
proc retap_span {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set late [late_cclk_ps $pin]
    if {$late eq ""} continue
    set low  [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
  }
  return [list $low $high]
}

# The highest tree buffers below a net whose sinks all lie past the limit.
proc retap_candidates {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![is_tree_buffer $load]} continue
    set sinks [retap_sinks $load]
    if {[llength $sinks] == 0} continue
    lassign [retap_span $sinks] low high
    if {$depth > 0 && $low > $::retap_limit} {
      lappend found [list $load $sinks $low $high]
    } elseif {$high > $::retap_limit} {
      lappend found {*}[retap_candidates [output_net $load] [expr {$depth + 1}]]
    }
  }
  return $found
}

# The nets from a buffer's input up to the root net, nearest first.
proc retap_path {buffer root_net} {
  set path {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL" && $net ne $root_net} {
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_tree_buffer $driver]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $root_net} { return {} }
  lappend path $root_net
  return $path
}

# The branch gets a buffer of its own beside the driver of the net that it
# is taken from, so that the net carries one more input pin and not the
# branch's wire. Returns the buffer.
set retap_master BUFx12f_ASAP7_75t_L
proc retap_feed {buffer index} {
  set block [ord::get_db_block]
  set name retap_feed_$index
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::retap_master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  return $feed
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# The feed buffer on a net, beside that net's driver.
proc retap_connect {feed net} {
  set input [$feed findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  set driver [net_driver $net]
  lassign [$driver getLocation] x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  sta::worst_slack_cmd max
}

proc retap_undo {feed buffer old_net} {
  set input [$buffer findITerm A]
  set feed_net [$input getNet]
  $input disconnect
  $input connect $old_net
  odb::dbInst_destroy $feed
  odb::dbNet_destroy $feed_net
  sta::worst_slack_cmd max
}

set retap_count 0
set retap_index 0
sta::worst_slack_cmd max
set block [ord::get_db_block]
foreach root_name $retap_roots {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 611 "clock_retap: no region head $root_name"
  }
  set root_net [output_net $root]
  set candidates [retap_candidates $root_net 0]
  if {![llength $candidates]} {
    say "clock_retap: $root_name, no branch past [format %.0f $retap_limit] ps"
    continue
  }
  # The region's other sinks, for comparison.
  set moved_sinks {}
  foreach candidate $candidates { lappend moved_sinks {*}[lindex $candidate 1] }
  set others {}
  foreach pin [retap_sinks $root] {
    if {$pin ni $moved_sinks} { lappend others $pin }
  }
  lassign [retap_span $others] others_low others_high
  say [format "clock_retap: %s, %d sinks at %.1f to %.1f ps late at SS outside %d late branches" \
         $root_name [llength $others] $others_low $others_high [llength $candidates]]
  foreach candidate $candidates {
    lassign $candidate buffer sinks low high
    set path [retap_path $buffer $root_net]
    if {[llength $path] < 2} {
      say "clock_retap: [$buffer getName], no tree path to $root_name, left"
      continue
    }
    set old_net [lindex $path 0]
    # The feed buffer stands beside the region's head, where its tree starts.
    set feed [retap_feed $buffer [incr ::retap_index]]
    set chosen $root_net
    retap_connect $feed $root_net
    lassign [retap_span $sinks] new_low new_high
    set text [format "%s (%d sinks) from %s to %s through %s: %.1f to %.1f ps late at SS, was %.1f to %.1f ps" \
                [$buffer getName] [llength $sinks] [$old_net getName] [$chosen getName] [$feed getName] \
                $new_low $new_high $low $high]
    if {$new_high > $high - $retap_gain} {
      retap_undo $feed $buffer $old_net
      say "clock_retap: $text, undone"
    } else {
      incr retap_count
      say "clock_retap: $text"
    }
  }
}
say "clock_retap: $retap_count branches moved"
