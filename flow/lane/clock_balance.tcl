# ==========================================================================
# clock_balance.tcl  hca_lane clock trees balanced on the routed wires
# ==========================================================================
# 5_2_route.odb and its extracted wires in, 5_3_balance.odb and
# 5_3_balance.spef out, in function mode; the shift-mode ECO (eco.tcl)
# follows, and routes the die afresh, since the detailed router of a later
# session read this stage's wires as missing their pins
# (runs/hca_lane_route_6.rst, runs/hca_lane_route_7.rst).
#
# The tree stage builds and balances both trees on the placement estimate.
# On the routed wires of the rebuilt lane (runs/hca_lane_route_5.rst) the
# late arrivals of the cclk tree spread over 29.5 ps at SS against the
# lane's 20 ps, because its sixteen fourth-level branches end 178 to 196 ps
# after the pin on average, and the cclk_aon tree's mean lies 30.2 ps after
# the cclk tree's, because its six delay buffers were sized to the estimate
# (review D3). This stage sizes the buffers on the measured arrivals:
#   - cclk: one drive step at a time on a buffer of the path to the latest
#     register (stronger) or the earliest (weaker), the step that narrows
#     the spread of late arrivals at SS most while keeping the tree's mean,
#     until none does;
#   - cclk_aon: delay buffers taken out of the chain at the pin while that
#     brings the tree's mean nearer the cclk tree's, then the last one,
#     which drives the wire to the tree's root, sized to close the rest.
# Only buffer sizes and the chain's length change, so no branch is added
# and no register moves to another buffer.

source [file dirname [info script]]/setup.tcl
source $project_root/flow/top/eco_common.tcl

# Drive steps for clock buffers, weakest first. A buffer that clocks more
# than balance_many_sinks registers stays at balance_many_floor or above,
# which keeps its registers' clock slew near what the tree stage gave, and
# a weaker step is undone where a register's clock slew at SS would pass
# balance_slew_limit (ps; sign-off allows 60 ps at TT, which is faster).
set balance_ladder       {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set balance_many_sinks   10
set balance_many_floor   BUFx6f
set balance_slew_limit   50.0
# Spread of late arrivals at SS that the sizing aims at, in ps. The limit is
# 20 ps; the rest is left to the wires that the router draws again.
set balance_spread_goal  15.0
# Each ps that a step moves the cclk tree's mean counts as much as a ps of
# spread, so that the tree keeps the latency that the top's trunks were
# matched to.
set balance_mean_weight  1.0
# The two tree means are brought within this, in ps at SS.
set balance_mean_goal    4.0

# --------------------------------------------------------------------------
# Measurement
# --------------------------------------------------------------------------
# Late and early arrival of a clock at a vertex for one transition, in ps
# at one corner, or "" where it does not arrive
proc balance_arrival {vertex transition clock corner side} {
  set found ""
  dict for {key seconds} [::clock_arrival::edges $vertex $transition $side] {
    lassign $key key_clock key_corner
    if {$key_clock ne $clock || $key_corner ne $corner} continue
    set time [expr {$seconds * 1e12}]
    set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
  }
  return $found
}

# Instance that drives an iterm's net, or NULL
proc balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return NULL
}

# Every register and memory clock pin of cclk and cclk_aon:
# {clock late_slow mid_slow mid_fast leaf_instance} by pin name, with times
# from the clock's own pin (its source latency taken off).
proc balance_sinks {} {
  sta::worst_slack_cmd max
  set root_late {}
  set root_mid {}
  foreach clock {cclk cclk_aon} {
    set vertex [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0]
    foreach corner {slow fast} {
      set late  [balance_arrival $vertex rise $clock $corner max]
      set early [balance_arrival $vertex rise $clock $corner min]
      if {$late eq "" || $early eq ""} { utl::error FLW 171 "no $clock arrival at its pin" }
      dict set root_late $clock $corner $late
      dict set root_mid  $clock $corner [expr {($late + $early) / 2}]
    }
  }
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    foreach clock {cclk cclk_aon} {
      set late [balance_arrival $vertex $edge $clock slow max]
      if {$late eq ""} continue
      set early [balance_arrival $vertex $edge $clock slow min]
      set fast_late  [balance_arrival $vertex $edge $clock fast max]
      set fast_early [balance_arrival $vertex $edge $clock fast min]
      set leaf [balance_driver [sta::sta_to_db_pin $pin]]
      if {$leaf eq "NULL"} { utl::error FLW 172 "[get_full_name $pin] has no driver" }
      dict set sinks [get_full_name $pin] [list $clock \
        [expr {$late - [dict get $root_late $clock slow]}] \
        [expr {($late + $early) / 2 - [dict get $root_mid $clock slow]}] \
        [expr {($fast_late + $fast_early) / 2 - [dict get $root_mid $clock fast]}] \
        [$leaf getName]]
    }
  }
  return $sinks
}

# {spread latest earliest mean_slow mean_fast count} of one clock's sinks
proc balance_figures {sinks clock} {
  set latest -1e9
  set earliest 1e9
  set slow 0.0
  set fast 0.0
  set count 0
  dict for {pin entry} $sinks {
    lassign $entry sink_clock late mid_slow mid_fast
    if {$sink_clock ne $clock} continue
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $late)}]
    set slow [expr {$slow + $mid_slow}]
    set fast [expr {$fast + $mid_fast}]
    incr count
  }
  if {$count == 0} { utl::error FLW 173 "no $clock register found" }
  list [expr {$latest - $earliest}] $latest $earliest [expr {$slow / $count}] [expr {$fast / $count}] $count
}

proc balance_report {label} {
  set sinks [balance_sinks]
  lassign [balance_figures $sinks cclk] spread latest earliest cclk_slow cclk_fast count
  lassign [balance_figures $sinks cclk_aon] aon_spread aon_latest aon_earliest aon_slow aon_fast aon_count
  utl::info FLW 174 [format "%-18s cclk %d sinks, late %.1f to %.1f ps (spread %.1f), mean %.1f SS / %.1f FF" \
    $label $count $earliest $latest $spread $cclk_slow $cclk_fast]
  utl::info FLW 175 [format "%-18s cclk_aon %d sinks, late %.1f to %.1f ps, mean %.1f SS / %.1f FF; aon after cclk %.1f SS / %.1f FF" \
    $label $aon_count $aon_earliest $aon_latest $aon_slow $aon_fast \
    [expr {$aon_slow - $cclk_slow}] [expr {$aon_fast - $cclk_fast}]]
  return [list $spread [expr {$aon_slow - $cclk_slow}] [expr {$aon_fast - $cclk_fast}] $latest]
}

# --------------------------------------------------------------------------
# Drive steps
# --------------------------------------------------------------------------
# The master one step stronger (+1) or weaker (-1) than an instance's, in
# its own threshold flavor, or "" at the end of the ladder or the floor
proc balance_step {inst direction} {
  global balance_ladder balance_many_sinks balance_many_floor
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[LRS]+)$} $master -> size flavor]} { return "" }
  set index [lsearch -exact $balance_ladder $size]
  if {$index < 0} { return "" }
  set floor 0
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads - 1 > $balance_many_sinks} { set floor [lsearch -exact $balance_ladder $balance_many_floor] }
  set next [expr {$index + $direction}]
  if {$next < $floor || $next >= [llength $balance_ladder]} { return "" }
  return [lindex $balance_ladder $next]_$flavor
}

proc balance_swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 176 "no master $master_name" }
  $inst swapMaster $master
}

# --------------------------------------------------------------------------
# cclk: buffer sizes on the paths to the latest and the earliest register
# --------------------------------------------------------------------------
# A register's late arrival is its leaf buffer's output arrival plus the
# leaf's own wire and load. That part is measured for each leaf once, and
# again when the leaf itself changes size, so that a trial reads only the
# leaves' outputs. Each step tries one size step on every buffer from the
# pin to the latest register (stronger) and to the earliest (weaker), keeps
# the one that narrows the spread of late arrivals most (a ps that the mean
# moves counting as a ps of spread), and the search stops where none does.

# Late arrival of cclk at an instance's output at SS, in ps from the pin
proc balance_out {name} {
  global balance_root
  set vertex [lindex [[sta::find_pin $name/Y] vertices] 0]
  expr {[balance_arrival $vertex rise cclk slow max] - $balance_root}
}

# {earliest latest mean count} late arrival of a leaf's registers, less
# its output's
proc balance_offsets {leaf} {
  global balance_leaf_sinks
  set out [balance_out $leaf]
  set low 1e9
  set high -1e9
  set sum 0.0
  set pins [dict get $balance_leaf_sinks $leaf]
  foreach pin_name $pins {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set late [expr {[balance_arrival $vertex $edge cclk slow max] - $::balance_root - $out}]
    set low  [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
    set sum  [expr {$sum + $late}]
  }
  list $low $high [expr {$sum / [llength $pins]}] [llength $pins]
}

# {spread latest_leaf earliest_leaf latest earliest mean} from the leaves'
# outputs; mean is that of the registers' late arrivals
proc balance_state {} {
  global balance_leaf_offsets
  sta::worst_slack_cmd max
  set latest -1e9
  set earliest 1e9
  set sum 0.0
  set count 0
  dict for {leaf offsets} $balance_leaf_offsets {
    lassign $offsets low high mean sinks
    set out [balance_out $leaf]
    if {$out + $high > $latest} { set latest [expr {$out + $high}]; set late_leaf $leaf }
    if {$out + $low < $earliest} { set earliest [expr {$out + $low}]; set early_leaf $leaf }
    set sum [expr {$sum + ($out + $mean) * $sinks}]
    incr count $sinks
  }
  list [expr {$latest - $earliest}] $late_leaf $early_leaf $latest $earliest [expr {$sum / $count}]
}

# Buffers from a leaf up to the pin, the leaf first
proc balance_path {leaf} {
  set block [ord::get_db_block]
  set path {}
  set inst [$block findInst $leaf]
  while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    lappend path [$inst getName]
    set inst [balance_driver [$inst findITerm A]]
  }
  return $path
}

# Worst clock slew at SS on the pins that an instance drives, in ps
proc balance_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc balance_cclk {} {
  global balance_spread_goal balance_slew_limit balance_root balance_leaf_sinks balance_leaf_offsets
  global balance_mean_weight
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set port [lindex [[sta::get_port_pin [get_ports cclk]] vertices] 0]
  set balance_root [balance_arrival $port rise cclk slow max]
  set balance_leaf_sinks {}
  dict for {pin entry} [balance_sinks] {
    lassign $entry clock late mid_slow mid_fast leaf
    if {$clock eq "cclk"} { dict lappend balance_leaf_sinks $leaf $pin }
  }
  set balance_leaf_offsets {}
  foreach leaf [dict keys $balance_leaf_sinks] {
    dict set balance_leaf_offsets $leaf [balance_offsets $leaf]
  }
  lassign [balance_state] spread late_leaf early_leaf latest earliest start_mean
  set cost $spread
  utl::info FLW 177 [format "cclk: %d leaves, spread %.1f ps, mean late arrival %.1f ps" \
    [dict size $balance_leaf_sinks] $spread $start_mean]
  set swaps 0
  for {set step 1} {$step <= 200 && $spread > $balance_spread_goal} {incr step} {
    set candidates {}
    foreach name [balance_path $late_leaf]  { lappend candidates [list $name 1] }
    foreach name [balance_path $early_leaf] { lappend candidates [list $name -1] }
    set best ""
    set best_cost $cost
    foreach candidate $candidates {
      lassign $candidate name direction
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set new [balance_step $inst $direction]
      if {$new eq ""} continue
      balance_swap $inst $new
      set leaf [dict exists $balance_leaf_offsets $name]
      if {$leaf} {
        set saved [dict get $balance_leaf_offsets $name]
        dict set balance_leaf_offsets $name [balance_offsets $name]
      }
      set state [balance_state]
      set trial [expr {[lindex $state 0] + $balance_mean_weight * abs([lindex $state 5] - $start_mean)}]
      if {$direction < 0 && $trial < $best_cost - 0.05 && [balance_load_slew $inst] > $balance_slew_limit} {
        set trial 1e9
      }
      if {$trial < $best_cost - 0.05} {
        set best [list $inst $old $new]
        set best_cost $trial
      }
      balance_swap $inst $old
      if {$leaf} { dict set balance_leaf_offsets $name $saved }
    }
    if {$best eq ""} {
      utl::info FLW 178 [format "cclk step %d: no size step on the paths of %s and %s narrows %.1f ps" \
        $step $late_leaf $early_leaf $spread]
      break
    }
    lassign $best inst old new
    balance_swap $inst $new
    if {[dict exists $balance_leaf_offsets [$inst getName]]} {
      dict set balance_leaf_offsets [$inst getName] [balance_offsets [$inst getName]]
    }
    lassign [balance_state] spread late_leaf early_leaf latest earliest mean
    set cost [expr {$spread + $balance_mean_weight * abs($mean - $start_mean)}]
    incr swaps
    utl::info FLW 179 [format "cclk step %d: %s %s -> %s, spread %.1f ps, mean moved %+.1f ps" \
      $step [$inst getName] $old $new $spread [expr {$mean - $start_mean}]]
  }
  return $swaps
}

# --------------------------------------------------------------------------
# cclk_aon: delay chain
# --------------------------------------------------------------------------
# The chain of delay buffers from the pin, nearest the pin first
proc balance_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm cclk_aon] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_aon_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# Mid arrival of cclk_aon at a pin at SS, in ps from the clock's pin
proc balance_mid {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set port [lindex [[sta::get_port_pin [get_ports cclk_aon]] vertices] 0]
  set mid [expr {([balance_arrival $vertex rise cclk_aon slow max] + [balance_arrival $vertex rise cclk_aon slow min]) / 2}]
  expr {$mid - ([balance_arrival $port rise cclk_aon slow max] + [balance_arrival $port rise cclk_aon slow min]) / 2}
}

proc balance_aon {} {
  global balance_mean_goal
  set block [ord::get_db_block]
  set changes 0
  lassign [balance_report "before the chain"] spread gap
  # A buffer of the chain comes out where that halves the gap or better.
  foreach inst [balance_chain] {
    if {[llength [balance_chain]] <= 1} break
    set name [$inst getName]
    set delay [expr {[balance_mid $name/Y] - [balance_mid $name/A]}]
    if {abs($gap - $delay) > abs($gap) / 2} break
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads { $iterm connect $input }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set gap [expr {$gap - $delay}]
    incr changes
    utl::info FLW 180 [format "%s taken out of the cclk_aon chain (%.1f ps), %.1f ps left" $name $delay $gap]
  }
  # The last buffer, which drives the wire to the tree's root, is sized on
  # the timer while each step narrows the gap.
  lassign [balance_report "chain shortened"] spread gap
  set last [lindex [balance_chain] end]
  if {$last ne ""} {
    set direction [expr {$gap > 0 ? 1 : -1}]
    while {abs($gap) > $balance_mean_goal} {
      set old [[$last getMaster] getName]
      set new [balance_step $last $direction]
      if {$new eq ""} break
      balance_swap $last $new
      lassign [balance_report "last chain buffer $new"] spread trial
      if {abs($trial) >= abs($gap)} {
        balance_swap $last $old
        break
      }
      set gap $trial
      incr changes
    }
  }
  return $changes
}

# --------------------------------------------------------------------------
# Passes
# --------------------------------------------------------------------------
# Each pass sizes on the extracted wires, repairs function-mode timing
# around the moved arrivals, routes the changed nets and extracts them. A
# pass runs only while the last wires left a tree off its goal by more than
# the router's change was seen to make (3 ps of spread, 4 ps of mean), and
# the last reading is taken on the final wires. Returns the SPEF of the
# final wires. The extraction corner must be defined.
proc balance_passes {spef} {
  global build_dir report_dir kit_dir hold_margin balance_spread_goal balance_mean_goal
  set block [ord::get_db_block]
  set log [open $report_dir/clock_balance.txt w]
  for {set pass 1} {1} {incr pass} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    lassign [balance_report "pass $pass routed"] spread gap gap_fast latest
    puts $log [format "pass %d routed    cclk spread %5.1f ps, latest %5.1f ps; cclk_aon mean after cclk %5.1f ps SS, %5.1f ps FF; setup slow %6.1f ps, hold fast %5.1f ps" \
      $pass $spread $latest $gap $gap_fast [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
    if {$pass > 2 || ($spread <= $balance_spread_goal + 3.0 && abs($gap) <= $balance_mean_goal + 4.0)} break

    eco_begin
    set resized [balance_cclk]
    set chain [balance_aon]
    lassign [balance_report "pass $pass sized"] spread gap gap_fast latest
    puts $log [format "pass %d estimate  cclk spread %5.1f ps, latest %5.1f ps; cclk_aon mean after cclk %5.1f ps SS, %5.1f ps FF; %d buffers resized, %d chain changes" \
      $pass $spread $latest $gap $gap_fast $resized $chain]
    if {[sta::worst_slack -max -corner slow] < 5.0} {
      repair_timing -setup -setup_margin 5.0 -repair_tns 100 -max_passes 100 -skip_gate_cloning
    }
    repair_timing -hold -hold_margin $hold_margin -repair_tns 100
    puts $log [format "pass %d repaired  setup slow %6.1f ps, hold fast %5.1f ps, hold slow %5.1f ps" $pass \
      [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
    eco_end
    set messages [eco_detailed_route $report_dir/drc_balance_$pass.rpt]
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
    puts $log "pass $pass detailed route: $violations violations"
    # Every net with two pins or more must have its wires again.
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted] > 0} {
      utl::error FLW 169 "[llength $unrouted] nets have no wires after the route: [lrange $unrouted 0 9]"
    }
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef $build_dir/5_2_balance_$pass.spef
    write_spef $spef
  }
  close $log
  return $spef
}

# --------------------------------------------------------------------------
# Stage
# --------------------------------------------------------------------------
set ::clock_tree_built 1
set ::scan_enable_free 1
read_db $build_dir/5_2_route.odb
read_sdc $func_sdc
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set spef [balance_passes $build_dir/5_2_route.spef]
file copy -force $spef $build_dir/5_3_balance.spef
write_db $build_dir/5_3_balance.odb
