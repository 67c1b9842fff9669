# ==========================================================================
# eco_close_aon.tcl  the lanes' cclk_aon pins clocked ahead of their cclk
#                    pins, by flavor swaps on the always-on trunks
# ==========================================================================

# Sourced by eco_close_swaps.tcl before its setup and hold swaps, on the
# extracted routes; say, swap_master and flavor_master come from there.
#
# Cause. On the layout of 15a7f43 the flat check (scripts/clock_latency.tcl)
# read cclk skew inside the lanes of 83.4 to 86.6 ps with OCV at SS against
# 80 ps. The latest sinks in each lane were the 33 registers of the
# cclk_aon tree (synchronizers, reset synchronizer, close_tag_q, done_tag),
# 479 to 489 ps late in lane 0, against 475 ps for the latest register of
# the cclk tree, while the two pins were clocked within 1.7 ps of each
# other. Alone, the rebuilt lane's cclk_aon tree lies 4.1 ps after
# its cclk tree on the mean (build/hca_lane/handoff/lane_tree.log).
#
# Fix. For each lane, the head of its always-on trunk (aon_laneN_split)
# and then the trunk's repeaters, last first, take the SL flavor one at a
# time until the cclk_aon pin is clocked aon_lead ps or more before the
# cclk pin at SS. A swap that takes the pin more than pair_limit ps before
# the cclk pin at SS or FF is undone (the plan allows the two pins 10 ps
# apart). A flavor swap moves no cell and changes no wire, so the trunks
# keep their drawn routes.

set aon_lead   7.0
set pair_limit 9.5

# Late arrival (ps) of cclk's rising edge at a pin at one corner, or "".
proc late_cclk_at {pin corner} {
  set late ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock key_corner mark
    if {$clock eq "cclk" && $key_corner eq $corner && $mark eq "rise"} { set late [expr {$seconds * 1e12}] }
  }
  return $late
}
# cclk_aon pin less cclk pin of a lane, in ps at a corner
proc pin_pair {lane corner} {
  # the timer follows the last swap before the arrivals are read
  sta::worst_slack -max
  set aon   [late_cclk_at [get_pins u_lane$lane/cclk_aon] $corner]
  set gated [late_cclk_at [get_pins u_lane$lane/cclk] $corner]
  if {$aon eq "" || $gated eq ""} { utl::error FLW 831 "no cclk arrival at the pins of u_lane$lane" }
  return [expr {$aon - $gated}]
}

# The trunks' repeaters are dont_touch; a swap lifts that for itself.
proc trunk_swap {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  swap_master $cell $master
  if {$held} { $inst setDoNotTouch 1 }
}

set aon_swaps 0
foreach lane {0 1 2 3 4 5 6 7} {
  set start [pin_pair $lane slow]
  foreach name [list aon_lane${lane}_split trunk_aon${lane}_repeater2 trunk_aon${lane}_repeater1 \
                  trunk_aon${lane}_repeater0] {
    if {[pin_pair $lane slow] <= -$aon_lead} break
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 0} { utl::error FLW 832 "no always-on trunk cell $name" }
    set old [master_of $cell]
    set new [flavor_master $old SL]
    if {$new eq ""} continue
    trunk_swap $cell $new
    if {[pin_pair $lane slow] < -$pair_limit || [pin_pair $lane fast] < -$pair_limit} {
      trunk_swap $cell $old
      continue
    }
    incr aon_swaps
    say [format "u_lane%d: %s %s -> %s" $lane $name $old $new]
  }
  say [format "u_lane%d: cclk_aon pin %.1f ps from the cclk pin at SS (was %.1f), %.1f ps at FF" $lane \
         [pin_pair $lane slow] $start [pin_pair $lane fast]]
}
say "$aon_swaps always-on trunk swaps"
timing_line "aon trunks"
