# ==========================================================================
# eco_fix.tcl  trunks redrawn, clock offsets, wide-wire keep-out
# ==========================================================================

# Causes, as the sign-off of the routed top and the trunk table found them
# (runs/top_eco_5.rst):
# - The shift-mode session took the wires of the nine twin trunk nets that
#   it tapped for the scan clock, and the function-mode session routed
#   them again as plain nets, mostly on M2 to M4. The cclk_aon pin of lane
#   3 then arrived 64.5 ps after its cclk pin at SS, and the txclk tap ran
#   about 145 um on M2 (input slew 340 ps at SS, 122 ps of delay at FF).
#   Every trunk net whose corridor wire differs from the trunk stage's
#   record is drawn again from that record. Each scan tap became a chain
#   of buffers from its twin's end here at first; the shift-mode session
#   builds those chains now (scan_taps.tcl).
# - The ECO sessions resized and added cells without an electrical repair
#   on the routed wires (data slew up to 342.7 ps at SS).
# - The router holds a signal wire 0.032 um from a corridor wire, which is
#   0.16 um wide and needs 0.072 um by the M6 and M7 spacing tables. The
#   flow's own check of the same database reports none, so the tracks
#   beside each corridor wire are held as obstructions while the die is
#   routed.
# - Port registers on the first leaves of the west always-on tree came 52.4
#   ps before the mean cclk arrival at SS, against 44.6 ps, and the packet
#   buffer's commit pointer reached u_region/buffer_enable, clocked 140 ps
#   before it, 22 ps late. Both get buffers in front of their clock pins
#   (clock_offsets.tcl).
# - The latest cclk sinks, 16 registers of u_event/u_flags, came 581.4 to
#   653.8 ps late at SS against the insertion limit of 595 ps, through a
#   detour of the packet buffer's tree (runs/top_eco_6.rst): their branches
#   move up to the region's root net (clock_retap.tcl).
# - The router's landing on lane 7's trunk end overlaps the M6 VDD strap
#   below it, and its landings at two trunk heads reach 0.011 um past the
#   corridor wire's end (Rect Only on M7).
#
# The router leaves alone a net that already has wires, so a trunk is
# connected again as the trunk stage connected it: its corridor is held
# as an obstruction, small terminals at its two ends take the router's
# connections from the driver and from the loads, and the corridor wire is
# drawn over them afterwards.

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/trunk_shapes.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_4_eco.spef
}
timing_line "routed"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set rule  [$block findNonDefaultRule trunk_wide]
set wide  [[$rule getLayerRule $m6] getWidth]
set report_dir $build_dir/reports
set report [open $report_dir/eco_fix.txt w]

proc say {text} {
  puts $::report $text
  utl::info FLW 601 $text
}
proc to_um  {value} { return [expr {$value / double($::dbu)}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

set trunk_routes [dict create]
source $build_dir/trunk_routes.tcl
set trunk_corridors [dict create]
source $build_dir/trunk_corridors.tcl
set trunk_nets {}
dict for {name trunk} $trunk_routes {
  foreach net_name [dict get $trunk nets] { lappend trunk_nets $net_name }
}

# --------------------------------------------------------------------------
# Corridor wires
# --------------------------------------------------------------------------

proc corridor_rects {net} {
  set rects {}
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 kind
    if {$kind ne "wire" || $layer ni {M6 M7}} continue
    if {min($x2 - $x1, $y2 - $y1) != $::wide} continue
    lappend rects [list $layer $x1 $y1 $x2 $y2]
  }
  return [lsort -unique $rects]
}

# centre line of each rectangle, in dbu, as {layer a b}
proc segments {rects} {
  set half [expr {$::wide / 2}]
  set result {}
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {$layer eq "M6"} {
      set yc [expr {($y1 + $y2) / 2}]
      lappend result [list M6 [list [expr {$x1 + $half}] $yc] [list [expr {$x2 - $half}] $yc]]
    } else {
      set xc [expr {($x1 + $x2) / 2}]
      lappend result [list M7 [list $xc [expr {$y1 + $half}]] [list $xc [expr {$y2 - $half}]]]
    }
  }
  return $result
}

# the two free ends of a corridor, each as {point inner_point layer}
proc free_ends {rects} {
  set count [dict create]
  foreach segment [segments $rects] {
    lassign $segment layer a b
    dict incr count $a
    dict incr count $b
  }
  set ends {}
  foreach segment [segments $rects] {
    lassign $segment layer a b
    if {[dict get $count $a] == 1} { lappend ends [list $a $b $layer] }
    if {[dict get $count $b] == 1} { lappend ends [list $b $a $layer] }
  }
  return $ends
}

proc corridor_wire {net rects} {
  set ends6 {}
  set ends7 {}
  set wire [odb::dbWire_create $::block]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment [segments $rects] {
    lassign $segment layer a b
    set tech_layer [expr {$layer eq "M6" ? $::m6 : $::m7}]
    lappend [expr {$layer eq "M6" ? "ends6" : "ends7"}] $a $b
    $encoder newPath $tech_layer FIXED [$::rule getLayerRule $tech_layer]
    $encoder addPoint {*}$a
    $encoder addPoint {*}$b
  }
  foreach point [lsort -unique $ends6] {
    if {$point ni $ends7} continue
    $encoder newPath $::m6 FIXED
    $encoder addPoint {*}$point
    $encoder addTechVia $::via67
  }
  $encoder end
  return $wire
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each trunk net's corridor is compared with the trunk stage's record.
set redraw {}
foreach net_name $trunk_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 602 "trunk net $net_name is not in the block" }
  if {![dict exists $trunk_corridors $net_name]} { utl::error FLW 603 "no recorded corridor for $net_name" }
  set planned [dict get $trunk_corridors $net_name]
  if {[llength [free_ends $planned]] != 2} { utl::error FLW 604 "the recorded corridor of $net_name has no two ends" }
  set current [corridor_rects $net]
  if {$current ne $planned} {
    lappend redraw $net_name
    set length 0
    foreach rect $current { lassign $rect layer x1 y1 x2 y2; incr length [expr {max($x2 - $x1, $y2 - $y1)}] }
    say [format "%s: corridor differs from the trunk stage's (%d of %d pieces, %.1f um of wide wire now)" \
      $net_name [llength $current] [llength $planned] [to_um $length]]
  }
}
say "[llength $trunk_nets] trunk nets, [llength $redraw] with a corridor unlike the trunk stage's"

eco_begin

# --------------------------------------------------------------------------
# Scan clock taps
# --------------------------------------------------------------------------
# The shift-mode session buffered each scan tap (scan_taps.tcl), so that
# its hold repair saw the taps' delay. A trunk net that feeds a tap chain
# is connected again below, as its corridor wire was taken up when the
# tap's branch was routed.
set tapped {}
foreach net_name $trunk_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    # insert_buffer puts the multiplexer's hierarchy before the buffer's
    # name and a number after it (g_lclk\[0\].u_lclk_mux/scan_tap_115304).
    if {[regexp {(^|/)scan_tap_\d+$} [[$iterm getInst] getName]] && $net_name ni $tapped} { lappend tapped $net_name }
  }
}
say "[llength $tapped] trunk nets feed a scan tap chain: $tapped"

# --------------------------------------------------------------------------
# Late branches of the region trees
# --------------------------------------------------------------------------
source [file dirname [info script]]/clock_retap.tcl
timing_line "clock branches"

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
# The route that follows this repair took data slew from under its 10%
# margin to 341.2 ps at SS on three pins of one merge-node net, against
# 320 ps (runs/top_eco_5.rst, third layout), so the margin is 20%.
repair_design -slew_margin 20 -cap_margin 20
timing_line "electrical repair"

# --------------------------------------------------------------------------
# Clock offsets
# --------------------------------------------------------------------------
source [file dirname [info script]]/clock_offsets.tcl
timing_line "clock offsets"

# A delayed clock takes hold from the register's scan input, which only
# shift mode uses, and the route takes back up to 16 ps. Legalizing moved
# the first delay buffers up to 25 um from their registers, whose clocks
# then came about 25 ps later at FF once routed than timed here, so the
# registers behind them are repaired with that allowance.
# The allowance stays off the command inputs, whose hold passed on that
# layout and whose setup cannot pay for it: with it, the repair put five
# buffers between cmd_valid and u_cmd/state[4] (setup -313.5 ps at SS once
# routed, runs/top_eco_5.rst).
set delayed_clock_pins [lsort -unique $delayed_clock_pins]
if {[llength $delayed_clock_pins]} {
  set_clock_uncertainty -hold 35.0 [get_pins $delayed_clock_pins]
  set_false_path -hold -from [get_ports {cmd_data* cmd_valid}]
}
repair_timing -hold -hold_margin 15.0 -repair_tns 100
if {[llength $delayed_clock_pins]} {
  unset_clock_uncertainty -hold [get_pins $delayed_clock_pins]
  unset_path_exceptions -hold -from [get_ports {cmd_data* cmd_valid}]
}
timing_line "hold repair"

# --------------------------------------------------------------------------
# Trunk connections on a strap
# --------------------------------------------------------------------------
# A router-drawn shape of a trunk net on M6 within 0.072 um of an M6 supply
# strap is a landing on the strap's edge, and that trunk is connected again
# below.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set near 72
set keepouts {}
set landed {}
foreach net_name $trunk_nets {
  if {$net_name in $redraw} continue
  set hits {}
  foreach shape [net_shapes [$block findNet $net_name]] {
    lassign $shape layer x1 y1 x2 y2 kind
    if {$layer ne "M6"} continue
    if {$kind eq "wire" && min($x2 - $x1, $y2 - $y1) == $wide} continue
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      if {$x2 + $near <= $sx1 || $x1 - $near >= $sx2 || $y2 + $near <= $sy1 || $y1 - $near >= $sy2} continue
      lappend hits [list $x1 $y1 $x2 $y2]
    }
  }
  foreach box [lsort -unique $hits] {
    say [format "%s: M6 landing at %.3f %.3f %.3f %.3f within 0.072 um of a supply strap" $net_name {*}[lmap v $box { to_um $v }]]
  }
  if {[llength $hits]} { lappend landed $net_name }
}

# --------------------------------------------------------------------------
# Trunks to connect again
# --------------------------------------------------------------------------
# The trunk net keeps its driver and takes a terminal at the corridor's
# near end; a load net takes the loads and a terminal at the far end. The
# rest of the corridor is an obstruction while the die is routed. A
# terminal on M7 that would lie within 0.15 um of an M6 strap, where no
# landing from M6 fits, moves inward along its piece in steps of one M6
# pitch until it is clear.
set end_box 400
set end_gap 200
set strap_clear 150

proc shorten {a b length} {
  lassign $a x1 y1
  lassign $b x2 y2
  set total [distance $a $b]
  if {$total == 0} { return $a }
  set f [expr {min(1.0, $length / double($total))}]
  return [list [expr {round($x1 + ($x2 - $x1) * $f)}] [expr {round($y1 + ($y2 - $y1) * $f)}]]
}

proc segment_box {a b} {
  set half [expr {$::wide / 2}]
  lassign $a x1 y1
  lassign $b x2 y2
  return [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
               [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
}

proc on_strap {layer a b} {
  if {$layer ne "M7"} { return 0 }
  lassign [segment_box $a $b] x1 y1 x2 y2
  foreach strap $::straps {
    lassign $strap sx1 sy1 sx2 sy2
    if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 + $::strap_clear && $sy2 > $y1 - $::strap_clear} { return 1 }
  }
  return 0
}

# terminal span {outer inner} on the piece from an end toward its inner point
proc terminal_span {end} {
  lassign $end point inner layer
  set length [distance $point $inner]
  for {set step 0} {$step * 64 + $::end_box <= $length} {incr step} {
    set outer [shorten $point $inner [expr {$step * 64}]]
    set span [list $outer [shorten $point $inner [expr {$step * 64 + $::end_box}]]]
    if {![on_strap $layer {*}$span]} { return $span }
  }
  utl::error FLW 605 "no place clear of the straps for a terminal on the piece from $point"
}

proc terminal {net name layer span io} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType CLOCK
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] {*}[segment_box {*}$span]
  $bpin setPlacementStatus FIRM
  return $bterm
}

# the pieces of segment a b outside the given spans, each widened by the gap
proc outside {a b spans} {
  set length [distance $a $b]
  set cuts {}
  foreach span $spans {
    lassign $span outer inner
    set p [distance $a $outer]
    set q [distance $a $inner]
    if {$p > $length || $q > $length || [distance $outer $inner] != abs($q - $p)} continue
    if {[distance $a $outer] + [distance $outer $b] != $length} continue
    if {[distance $a $inner] + [distance $inner $b] != $length} continue
    lappend cuts [list [expr {min($p, $q) - $::end_gap}] [expr {max($p, $q) + $::end_gap}]]
  }
  set pieces {}
  set from 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $from} { lappend pieces [list [shorten $a $b $from] [shorten $a $b $low]] }
    set from [expr {max($from, $high)}]
  }
  if {$from < $length} { lappend pieces [list [shorten $a $b $from] $b] }
  return $pieces
}

set reconnect [lsort -unique [concat $redraw $tapped $landed]]
set corridor_keepouts {}
set parts [dict create]
foreach net_name $reconnect {
  set net [$block findNet $net_name]
  set rects [dict get $trunk_corridors $net_name]
  set driver [$net getFirstOutput]
  set ends [lsort -integer -index 0 [lmap end [free_ends $rects] { list [distance [lindex $end 0] [pin_point $driver]] $end }]]
  set start [lindex $ends 0 1]
  set finish [lindex $ends 1 1]
  unset_dont_touch [get_nets $net_name]
  set tag [regsub -all {[^A-Za-z0-9_]} $net_name _]
  set load_net [odb::dbNet_create $block ${tag}_load]
  $load_net setSigType CLOCK
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $load_net
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set start_span  [terminal_span $start]
  set finish_span [terminal_span $finish]
  set first [terminal $net ${tag}_start [lindex $start 2] $start_span OUTPUT]
  set last  [terminal $load_net ${tag}_end [lindex $finish 2] $finish_span INPUT]
  if {[lindex $finish_span 0] ne [lindex $finish 0]} {
    say [format "%s: far terminal moved %.3f um in from the end, clear of the M6 straps" $net_name \
      [to_um [distance [lindex $finish_span 0] [lindex $finish 0]]]]
  }

  foreach segment [segments $rects] {
    lassign $segment layer a b
    foreach piece [outside $a $b [list $start_span $finish_span]] {
      lassign $piece from to
      if {[distance $from $to] < 200} continue
      lappend corridor_keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] {*}[segment_box $from $to]]
    }
  }
  dict set parts $net_name [list load_net $load_net first $first last $last]
  say "$net_name: connected again through terminals at its corridor's ends, loads $loads"
}

eco_end

# --------------------------------------------------------------------------
# Keep-out beside the corridor wires
# --------------------------------------------------------------------------
# The track on each side of a corridor wire, whose wire would stand 0.032
# um from it, is held for the route: from 0.032 to 0.064 um out from the
# corridor's edge, and 0.064 um past its ends. The next track out stands
# 0.096 um from the corridor and 0.032 um from the obstruction. A band
# that would overlap the trunk's own wire, which the router keeps, is left
# out and reported.
proc overlaps {box shapes layer} {
  lassign $box x1 y1 x2 y2
  foreach shape $shapes {
    lassign $shape slayer sx1 sy1 sx2 sy2
    if {$slayer ne $layer} continue
    if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} { return 1 }
  }
  return 0
}
set bands 0
set skipped 0
foreach net_name $trunk_nets {
  set own [net_shapes [$block findNet $net_name]]
  foreach rect [dict get $trunk_corridors $net_name] {
    lassign $rect layer x1 y1 x2 y2
    if {$layer eq "M6"} {
      set boxes [list [list [expr {$x1 - 64}] [expr {$y2 + 32}] [expr {$x2 + 64}] [expr {$y2 + 64}]] \
                      [list [expr {$x1 - 64}] [expr {$y1 - 64}] [expr {$x2 + 64}] [expr {$y1 - 32}]]]
    } else {
      set boxes [list [list [expr {$x2 + 32}] [expr {$y1 - 64}] [expr {$x2 + 64}] [expr {$y2 + 64}]] \
                      [list [expr {$x1 - 64}] [expr {$y1 - 64}] [expr {$x1 - 32}] [expr {$y2 + 64}]]]
    }
    foreach box $boxes {
      if {[overlaps $box $own $layer]} {
        incr skipped
        say [format "%s: band %.3f %.3f %.3f %.3f on %s left out, on the net's own wire" $net_name {*}[lmap v $box { to_um $v }] $layer]
        continue
      }
      lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
      incr bands
    }
  }
}
say "$bands keep-out bands beside the corridor wires, $skipped left out"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
if {[info exists ::env(ECO_FIX_DRY)]} {
  # script check without the routes
  eco_clear_wires
  set drt_messages "Number of violations = 0."
} else {
  set drt_messages [eco_detailed_route $report_dir/drc_eco_fix.rpt 1]
}
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]
say "detailed routing left $violations violations"

# --------------------------------------------------------------------------
# Routing check
# --------------------------------------------------------------------------
# The router checks the die while the reconnected trunks still end on their
# terminals and their corridors and the tracks beside them are held. Run
# with their corridor wires drawn, the check took those wires up, since
# they lie outside the nets' guides, and left nine trunks open (runs/
# top_eco_5.rst).
if {![info exists ::env(ECO_FIX_DRY)]} {
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/drc_eco_fix_check.rpt -drc_report_iter_step 5 -verbose 1
  set check_messages [utl::teeStringEnd]
  set check_violations [lindex [regexp -all -inline {Number of violations = (\d+)} $check_messages] end]
  if {$check_violations eq ""} { set check_violations 0 }
} else {
  set check_violations 0
}
say "routing check left $check_violations violations"
foreach obstruction [concat $keepouts $corridor_keepouts] { odb::dbObstruction_destroy $obstruction }

# Each reconnected trunk gets its corridor wire, then the wires and loads of
# its load net, and its terminals go.
dict for {net_name part} $parts {
  set net [$block findNet $net_name]
  set load_net [dict get $part load_net]
  set wire [corridor_wire $net [dict get $trunk_corridors $net_name]]
  foreach source [list $net $load_net] {
    if {[$source getWire] ne "NULL"} {
      $wire append [$source getWire]
      odb::dbWire_destroy [$source getWire]
    }
  }
  odb::dbBTerm_destroy [dict get $part first]
  odb::dbBTerm_destroy [dict get $part last]
  foreach iterm [$load_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $load_net
  $wire attach $net
  $net setWireOrdered 0
  $net setNonDefaultRule $rule
}

# --------------------------------------------------------------------------
# Corridor ends
# --------------------------------------------------------------------------
# A landing of the net's own wire or via that reaches up to 0.45 um past a
# corridor end, within the corridor's width, is covered by lengthening the
# corridor there, since M6 and M7 accept only rectangles. A shape that
# leaves the corridor's width at an end is reported.
set reach 450
set patches 0
foreach net_name $trunk_nets {
  set net [$block findNet $net_name]
  set shapes [net_shapes $net]
  set patch_boxes {}
  foreach rect [corridor_rects $net] {
    lassign $rect layer x1 y1 x2 y2
    set vertical [expr {$layer eq "M7"}]
    foreach shape $shapes {
      lassign $shape slayer sx1 sy1 sx2 sy2 kind
      if {$slayer ne $layer} continue
      if {$vertical} {
        if {$sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 - $reach || $sy1 >= $y2 + $reach} continue
        if {$sy1 >= $y1 && $sy2 <= $y2} continue
        if {$sy1 < $y1 - $reach || $sy2 > $y2 + $reach} continue
        if {$sx1 < $x1 || $sx2 > $x2} {
          say [format "%s: %s shape %.3f %.3f %.3f %.3f leaves the corridor's width at its end" $net_name $layer \
            [to_um $sx1] [to_um $sy1] [to_um $sx2] [to_um $sy2]]
          continue
        }
        if {$sy1 < $y1} { lappend patch_boxes [list $layer $x1 $sy1 $x2 $y1] }
        if {$sy2 > $y2} { lappend patch_boxes [list $layer $x1 $y2 $x2 $sy2] }
      } else {
        if {$sy2 <= $y1 || $sy1 >= $y2 || $sx2 <= $x1 - $reach || $sx1 >= $x2 + $reach} continue
        if {$sx1 >= $x1 && $sx2 <= $x2} continue
        if {$sx1 < $x1 - $reach || $sx2 > $x2 + $reach} continue
        if {$sy1 < $y1 || $sy2 > $y2} {
          say [format "%s: %s shape %.3f %.3f %.3f %.3f leaves the corridor's width at its end" $net_name $layer \
            [to_um $sx1] [to_um $sy1] [to_um $sx2] [to_um $sy2]]
          continue
        }
        if {$sx1 < $x1} { lappend patch_boxes [list $layer $sx1 $y1 $x1 $y2] }
        if {$sx2 > $x2} { lappend patch_boxes [list $layer $x2 $y1 $sx2 $y2] }
      }
    }
  }
  set patch_boxes [lsort -unique $patch_boxes]
  if {[llength $patch_boxes] == 0} continue
  set wire [odb::dbWire_create $block]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach box $patch_boxes {
    lassign $box layer bx1 by1 bx2 by2
    set cx [expr {($bx1 + $bx2) / 2}]
    set cy [expr {($by1 + $by2) / 2}]
    $encoder newPath [$tech findLayer $layer] FIXED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$bx1 - $cx}] [expr {$by1 - $cy}] [expr {$bx2 - $cx}] [expr {$by2 - $cy}]
    say [format "%s: %s corridor end covered from %.3f %.3f to %.3f %.3f" $net_name $layer \
      [to_um $bx1] [to_um $by1] [to_um $bx2] [to_um $by2]]
    incr patches
  }
  $encoder end
  $wire append [$net getWire]
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
  $net setWireOrdered 0
}
say "$patches corridor ends covered"
if {[info exists ::env(ECO_FIX_DRY)]} {
  close $report
  write_db $::env(ECO_FIX_DRY)
  exit
}
set_dont_touch [get_nets -quiet trunk_*]
set_dont_touch [get_cells -quiet trunk_*_repeater*]
write_db $build_dir/5_5_eco_fix.odb

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_5_eco_fix.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_5_eco_fix.spef }
timing_line "extracted"

# A trunk net whose extraction misses a load is timed without its wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  if {[regexp {trunk_} $line]} { say "parasitics: [string trim $line]" }
}

# The kit's Liberty sets the session's time unit to ps.
set_max_transition 288.0 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_pins [regexp -all -line {\(VIOLATED\)$} $slew_text]

puts $report [format "drc violations  %8s"      $violations]
puts $report [format "check violations %7s"     $check_violations]
puts $report [format "setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
puts $report [format "pins over 288 ps slew %4d" $slew_pins]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/eco_fix_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/eco_fix_hold_paths.txt
