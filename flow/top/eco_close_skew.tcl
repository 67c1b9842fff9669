# ==========================================================================
# eco_close_skew.tcl  cclk skew across the block and scan input hold into
#                     the lanes, inside eco_close.tcl's ECO
# ==========================================================================

# Sourced by eco_close.tcl after its long-wire step, with the routed
# wires' parasitics and the function-mode SDC read; offset_chain,
# remove_buffer and say come from there.
#
# Causes, as the flat check (scripts/clock_latency.tcl, make check-flat)
# read the layout of 15a7f43 (late and early arrivals with OCV at SS):
# - cclk skew across the block 265.4 ps against 100 ps. The earliest sinks were eight report_tag and
#   report_valid registers of u_event/u_flags, 341.0 to 348.8 ps late
#   (293.1 ps early), which clock_retap.tcl had hung on
#   clkbuf_leaf_0_buffer_trunk_end_clk through retap_feed_6, two buffers
#   below the packet buffer's region head; the next earliest lay at
#   414.4 ps. The latest was u_cmd/g_slot[1].shifted[3] at 568.3 ps
#   behind three setup_delay buffers (setup at its D +108.1 ps at SS); the
#   next lay at 556.0 ps.
#   Here each clock buffer outside the lanes whose earliest register lies
#   under early_floor late at SS gets delay buffers on its input, one at a
#   time, while that register is under early_floor, its latest stays under
#   late_ceiling and the setup paths from its registers keep setup_floor.
#   Each register later than late_ceiling loses the offset buffers of its
#   own, nearest first, while its setup keeps setup_floor plus the
#   buffer's delay.
# - flat function hold -3.6 ps at SS (and -10.8 ps at FF) from scan_in[1]
#   into u_lane0/u_clusterer/u_trunc/reported[53]/SI, through the top's
#   input buffer and the lane's port buffer: the lane's timing view, which
#   the top's own timing uses, does not carry the lane's internal clock
#   arrival at that register. Each scan input that reaches a lane pin gets
#   a delay buffer in front of that pin.
# The new nets have no parasitics until the die is routed and extracted,
# so the floors keep room.

set early_floor     430.0
set late_ceiling    555.0
set skew_setup_floor 20.0
set delay_cell      BUFx2_ASAP7_75t_R
set delay_most      12
set scan_hold_cell  BUFx2_ASAP7_75t_R

# Late arrival in ps of cclk's rising edge at a pin, at SS with the SDC's
# derates, or "" where cclk does not reach it.
proc late_cclk {pin} {
  set late ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner mark
    if {$clock eq "cclk" && $corner eq "slow" && $mark eq "rise"} { set late [expr {$seconds * 1e12}] }
  }
  return $late
}

# The clock pins of the top's registers and memories (the lanes aside).
proc top_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

# Worst setup slack at SS (ps) of the paths that start at a register's
# output pins.
proc setup_from {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set paths [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
  }
  return $worst
}

# {driver_inst_name {pin late ...}} of the top's cclk sinks
proc leaf_sinks {} {
  set leaves [dict create]
  foreach pin [top_clock_pins] {
    set late [late_cclk $pin]
    if {$late eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] $pin $late
  }
  return $leaves
}

# --------------------------------------------------------------------------
# Early clock leaves
# --------------------------------------------------------------------------
set delayed 0
dict for {leaf_name entries} [leaf_sinks] {
  set inst [[ord::get_db_block] findInst $leaf_name]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set earliest 1e9
  foreach {pin late} $entries { set earliest [expr {min($earliest, $late)}] }
  if {$earliest >= $early_floor} continue
  set sink_pins [lmap {pin late} $entries { set pin }]
  set cells [lmap pin $sink_pins { get_cells -of_objects $pin }]
  lassign [$inst getLocation] x y
  set added {}
  set before $earliest
  while {[llength $added] < $delay_most} {
    insert_buffer -load_pins [get_pins $leaf_name/A] -buffer_cell $delay_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name skew_delay -net_name skew_delay_net
    set new [[[[[$inst findITerm A] getNet] getFirstOutput] getInst] getName]
    # the timer follows the edit before the arrivals are read
    sta::worst_slack -max
    set lates [lmap pin $sink_pins { late_cclk $pin }]
    set setup 1e9
    foreach cell $cells { set setup [expr {min($setup, [setup_from $cell])}] }
    if {[tcl::mathfunc::max {*}$lates] > $late_ceiling || $setup < $skew_setup_floor} {
      say [format "early leaf %s: delay buffer %d undone, latest %.1f ps, setup from its registers %.1f ps" $leaf_name \
             [expr {[llength $added] + 1}] [tcl::mathfunc::max {*}$lates] $setup]
      remove_buffer [[ord::get_db_block] findInst $new]
      break
    }
    lappend added $new
    set earliest [tcl::mathfunc::min {*}$lates]
    if {$earliest >= $early_floor} break
  }
  incr delayed [llength $added]
  say [format "early leaf %s (%d registers): %.1f ps late at SS, %d delay buffers, now %.1f ps" $leaf_name \
         [llength $sink_pins] $before [llength $added] $earliest]
}
say "$delayed delay buffers on early clock leaves"
timing_line "early leaves"

# --------------------------------------------------------------------------
# Late registers
# --------------------------------------------------------------------------
set unoffset 0
foreach pin [top_clock_pins] {
  set late [late_cclk $pin]
  if {$late eq "" || $late <= $late_ceiling} continue
  set pin_name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set data [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set setup 1e9
  foreach data_pin $data {
    if {[sta::is_clock $data_pin]} continue
    set slack [get_property $data_pin slack_max]
    if {$slack ne "" && [string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
  }
  set start $late
  foreach inst [offset_chain $pin_name] {
    if {$late <= $late_ceiling} break
    # a buffer that clocks other registers too stays
    if {[llength [[[$inst findITerm Y] getNet] getITerms]] > 2} break
    set in_late  [late_cclk [get_pins [$inst getName]/A]]
    set out_late [late_cclk [get_pins [$inst getName]/Y]]
    set delay [expr {$out_late - $in_late}]
    if {$setup - $delay < $skew_setup_floor} {
      say [format "late register %s: %s (%.1f ps) kept, setup %.1f ps" $pin_name [$inst getName] $delay $setup]
      break
    }
    set inst_name [$inst getName]
    remove_buffer $inst
    incr unoffset
    set setup [expr {$setup - $delay}]
    sta::worst_slack -max
    set late [late_cclk $pin]
    say [format "late register %s: %s (%.1f ps) taken out" $pin_name $inst_name $delay]
  }
  say [format "late register %s: %.1f ps late at SS, now %.1f ps" $pin_name $start $late]
}
say "$unoffset offset buffers taken out of late registers"
timing_line "late registers"

# --------------------------------------------------------------------------
# Scan inputs into the lanes
# --------------------------------------------------------------------------
set scan_buffers 0
foreach port [get_ports -quiet scan_in*] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  # the port's input buffer, and the lane pins on its output net
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [[$iterm getInst] getLocation] x y
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} continue
      set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
      set load_pin [get_pins -quiet $load_name]
      if {[llength $load_pin] == 0} { set load_pin [get_pins -quiet [string map {[ \\[ ] \\]} $load_name]] }
      if {[llength $load_pin] != 1} { utl::error FLW 833 "no timer pin for $load_name" }
      insert_buffer -load_pins $load_pin -buffer_cell $scan_hold_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_hold -net_name scan_hold_net
      incr scan_buffers
      say "scan input [get_full_name $port]: delay buffer in front of [get_full_name $load_pin]"
    }
  }
}
say "$scan_buffers delay buffers on scan inputs into the lanes"
timing_line "scan inputs"
