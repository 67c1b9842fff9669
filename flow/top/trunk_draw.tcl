# ==========================================================================
# trunk_draw.tcl  regional cclk trunks drawn in their corridors
# ==========================================================================

set ::scan_enable_free 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach name {M1 M2 M3 M4 M5 M6 M7} { set layer($name) [$tech findLayer $name] }
set report_dir $build_dir/reports
file mkdir $report_dir

set trunk_width  0.16
set trunk_space  0.072
set corridor     0.32
set step         0.64
set end_box      0.4
set end_gap      0.2
set cut_gap      0.5
set repeater     BUFx12f_ASAP7_75t_L
set twin_driver  BUFx4_ASAP7_75t_L
set repeat_min   60.0
set turn_reach   5.0

proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
proc to_um  {value} { return [expr {$value / double($::dbu)}] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# --------------------------------------------------------------------------
# Layers and routing settings
# --------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
foreach {name adjustment} {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.20 M7 0.20} {
  set_global_routing_layer_adjustment $name $adjustment
}

# The technology allows 0.032 um or 0.16 um and up on M6 and M7, so the
# double-width trunk is drawn at 0.16 um, which the spacing table holds
# 0.072 um from any other wire.
create_ndr -name trunk_wide -width "M6:M7 $trunk_width" -spacing "M6:M7 $trunk_space"

# --------------------------------------------------------------------------
# Free tracks between the supply straps
# --------------------------------------------------------------------------

proc strap_spans {layer horizontal} {
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          lappend spans [list [to_um [$box yMin]] [to_um [$box yMax]]]
        } else {
          lappend spans [list [to_um [$box xMin]] [to_um [$box xMax]]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

proc snap {value} {
  # nearest M6 or M7 track, both of which start at 0.016 um on a 0.064 um pitch
  return [expr {0.016 + round(($value - 0.016) / 0.064) * 0.064}]
}

proc is_free {spans centre} {
  set low  [expr {$centre - $::corridor / 2 - 0.064}]
  set high [expr {$centre + $::corridor / 2 + 0.064}]
  foreach span $spans {
    if {[lindex $span 1] > $low && [lindex $span 0] < $high} { return 0 }
  }
  return 1
}

proc free_tracks {spans from direction count} {
  set tracks {}
  set centre [snap $from]
  while {[llength $tracks] < $count} {
    if {[is_free $spans $centre]} {
      lappend tracks $centre
      set centre [expr {$centre + $direction * $::step}]
    } else {
      set centre [expr {$centre + $direction * 0.064}]
    }
  }
  return $tracks
}

proc nearest_free {spans centre {taken {}}} {
  for {set distance 0} {$distance < 200} {incr distance} {
    foreach sign {1 -1} {
      set candidate [snap [expr {$centre + $sign * $distance * 0.064}]]
      if {![is_free $spans $candidate]} continue
      set clear 1
      foreach used $taken {
        if {abs($used - $candidate) < $::step - 1e-6} { set clear 0 }
      }
      if {$clear} { return $candidate }
    }
  }
  error "no free track near $centre"
}

set m6_spans [strap_spans $layer(M6) 1]
set m7_spans [strap_spans $layer(M7) 0]

# --------------------------------------------------------------------------
# Lanes, gates and branch heads
# --------------------------------------------------------------------------

set lanes {}
set die_mid [to_um [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]]
set lanes_east 0.0
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hca_lane"} continue
  regexp {u_lane([0-7])} [$inst getName] -> lane
  set box [$inst getBBox]
  set north [expr {[to_um [$box yMin]] > $die_mid}]
  dict set lanes $lane [list inst $inst north $north xmin [to_um [$box xMin]] xmax [to_um [$box xMax]] \
    edge [to_um [expr {$north ? [$box yMin] : [$box yMax]}]]]
  set lanes_east [expr {max($lanes_east, [to_um [$box xMax]])}]
}
foreach row {0 4} {
  for {set lane $row} {$lane < $row + 3} {incr lane} {
    lappend channels [list [dict get $lanes $lane xmax] [dict get $lanes [expr {$lane + 1}] xmin]]
  }
}
set channels [lsort -unique $channels]
set spine_north [dict get $lanes 0 edge]
set spine_south [dict get $lanes 4 edge]

set root_net ""
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set root_net [[$inst findITerm CLK] getNet]
  lappend gates $inst
}

# A branch is rebuilt from its head to its end pin, and every cell between
# them goes: the repair buffers that route.tcl's trees left and the delay
# stages that balanced the branches.
proc branch_cells {end_iterm stop} {
  set cells {}
  set net [$end_iterm getNet]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "[$end_iterm getName]: no driver" }
    set inst [$driver getInst]
    if {[{*}$stop $inst]} { return [list $inst $cells] }
    if {[llength [$net getITerms]] != 2} { error "[$net getName] fans out inside the branch" }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  error "[$end_iterm getName]: no head found"
}
proc is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }
proc is_root_split {inst} {
  set input [$inst findITerm A]
  return [expr {$input ne "NULL" && [$input getNet] eq $::root_net}]
}

set branches {}
foreach lane [lsort [dict keys $lanes]] {
  set inst [dict get $lanes $lane inst]
  lassign [branch_cells [$inst findITerm cclk] is_gate] head cells
  dict set branches lane$lane [list head $head cells $cells end [$inst findITerm cclk] kind gated lane $lane]
  lassign [branch_cells [$inst findITerm cclk_aon] is_root_split] head cells
  dict set branches aon$lane [list head $head cells $cells end [$inst findITerm cclk_aon] kind twin lane $lane]
}
foreach {name end_name} {merge merge_trunk_end buffer buffer_trunk_end aon_top aon_top_tree aon_east aon_east_tree} {
  set end_inst [$block findInst $end_name]
  if {$end_inst eq "NULL"} { utl::error FLW 506 "no trunk end $end_name" }
  set end [$end_inst findITerm A]
  set stop [expr {$name in {aon_top aon_east} ? "is_root_split" : "is_gate"}]
  lassign [branch_cells $end $stop] head cells
  dict set branches $name [list head $head cells $cells end $end kind $name]
}

# --------------------------------------------------------------------------
# Region trees
# --------------------------------------------------------------------------

# A trunk that ends on a tree of the top is as long as it takes for the
# tree's registers to arrive, on average, with the lanes' registers. The
# lanes' share is the mean of the lane's cclk tree on its own extracted
# routed wires (scripts/lane_tree.tcl on the lane's final layout, at SS
# with the derates of its constraints), and the top's trees are read on the
# routed wires below each trunk end. The placement estimate of the lane's
# clock-tree report read the routed tree about 19 ps high (review D2).
set lane_inside ""
set report [open $::env(LANE_TREE_REPORT)]
foreach line [split [read $report] "\n"] {
  # lane_tree: PIN CLOCK SINKS EARLY LATE LIMIT SKEW LIMIT OCV PAIRED MEAN
  regexp {^lane_tree: cclk\s+cclk\s+\d+(?:\s+[-0-9.]+){7}\s+([-0-9.]+)\s*$} $line -> lane_inside
}
close $report
if {$lane_inside eq ""} { utl::error FLW 507 "no cclk tree mean in $::env(LANE_TREE_REPORT)" }
utl::info FLW 512 [format "lanes' cclk tree mean %.1f ps on their routed wires" $lane_inside]

proc tree_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$cell findITerm [expr {[is_gate $cell] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "A" || ($pin eq "CLK" && [is_gate $load])} {
        lappend queue $load
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times cclk slow]} { utl::error FLW 508 "no cclk arrival at [get_full_name $pin]" }
  return [expr {[dict get $times cclk slow] * 1e12}]
}

read_spef -corner slow $build_dir/5_2_route.spef
sta::worst_slack -max
foreach name {merge buffer aon_top aon_east} {
  set end [dict get $branches $name end]
  set sinks [tree_sinks [$end getInst]]
  if {[llength $sinks] == 0} { utl::error FLW 509 "$name: no registers below the trunk end" }
  set start [slow_arrival $end]
  set sum 0.0
  foreach sink $sinks { set sum [expr {$sum + [slow_arrival $sink] - $start}] }
  set inside [expr {$sum / [llength $sinks]}]
  dict set branches $name inside $inside
  utl::info FLW 510 [format "%-8s %5d registers, %.1f ps below the trunk end, lanes %.1f ps" \
    $name [llength $sinks] $inside $lane_inside]
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

global_route -start_incremental

set removed 0
dict for {name branch} $branches {
  foreach inst [dict get $branch cells] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  set head [dict get $branch head]
  # The twin's driver stands in for the ICGx4 gate. BUFx4 brought each
  # lane's cclk_aon pin within 10 ps of its cclk pin at SS and FF on the
  # extracted trunks, where BUFx6f and BUFx5 arrived up to 32 ps early.
  if {[dict get $branch kind] eq "twin"} {
    $head swapMaster [[ord::get_db] findMaster $twin_driver]
  }
  set net [[$head findITerm [expr {[is_gate $head] ? "GCLK" : "Y"}]] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set branches $name driver [driver_of $net]
}
utl::info FLW 501 "$removed branch cells removed"

# --------------------------------------------------------------------------
# Corridors and risers
# --------------------------------------------------------------------------

# Corridors are handed out from the spine edge outward, starting with the
# lane farthest from the gate cluster.
set order_north {}
set order_south {}
foreach lane [lsort -decreasing -command {apply {{a b} {
    expr {[dict get $::lanes $a xmin] < [dict get $::lanes $b xmin] ? -1 : 1}}}} [dict keys $lanes]] {
  set north [dict get $lanes $lane north]
  if {![info exists farthest($north)]} { set farthest($north) $lane }
  lappend [expr {$north ? "order_north" : "order_south"}] lane$lane aon$lane
}
lappend order_north buffer aon_east
lappend order_south merge aon_top
set north_tracks [free_tracks $m6_spans [expr {$spine_north + 1.0}] 1 19]
set south_tracks [free_tracks $m6_spans [expr {$spine_south - 1.0}] -1 19]

set gate_east 0.0
dict for {name branch} $branches {
  set gate_east [expr {max($gate_east, [lindex [pin_centre [dict get $branch driver]] 0])}]
}
set risers [free_tracks $m7_spans [expr {$gate_east + 3.0}] 1 [expr {[llength $order_north] + [llength $order_south]}]]

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

# A path is a list of points, its segments alternating between M7
# (vertical) and M6 (horizontal). The first point is beside the driver and
# the last beside the end pin.
proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

set riser_index 0
set corridor_index(1) 0
set corridor_index(0) 0
set drops {}
foreach name [concat $order_north $order_south] {
  set branch [dict get $branches $name]
  lassign [pin_centre [dict get $branch driver]] driver_x driver_y
  lassign [pin_centre [dict get $branch end]] end_x end_y
  set kind [dict get $branch kind]
  set north [expr {[lsearch $order_north $name] >= 0}]
  set tracks [expr {$north ? $north_tracks : $south_tracks}]
  set out [lindex $tracks $corridor_index($north)]
  set riser [lindex $risers $riser_index]
  incr riser_index
  set start [list $riser $driver_y]
  if {$kind in {gated twin}} {
    set lane_edge [dict get $lanes [dict get $branch lane] edge]
    set end_y [expr {$north ? $lane_edge - 1.0 : $lane_edge + 1.0}]
  }
  set drop [nearest_free $m7_spans $end_x $drops]
  lappend drops $drop
  dict set branches $name north $north
  dict set branches $name out $out
  dict set branches $name riser $riser
  dict set branches $name drop $drop
  dict set branches $name end_y $end_y
  dict set branches $name start $start
  # A gated trunk and its twin take the corridors out, out, back, back.
  # The lane farthest from the gates in each row runs direct, and each
  # trunk to a tree of the top may go out and back on two neighbouring
  # corridors.
  set back_offset 0
  if {$kind in {gated twin} && [dict get $branch lane] != $farthest($north)} { set back_offset 2 }
  if {$kind in {merge buffer aon_top aon_east}} { set back_offset 1 }
  if {$back_offset} {
    dict set branches $name back [lindex $tracks [expr {$corridor_index($north) + $back_offset}]]
  }
  switch $kind {
    gated   { incr corridor_index($north) }
    twin    { incr corridor_index($north) [expr {$back_offset ? 3 : 1}] }
    default { incr corridor_index($north) 2 }
  }
}

# Lane trunks are as long as the longest direct one. Shorter ones go out
# past their lane and come back on a second corridor, so the extra length
# is wire that tracks the others at every corner. A twin matches its gated
# trunk, and a trunk to a tree of the top is longer or shorter by its
# tree's difference from the lanes' trees.
set longest 0.0
dict for {name branch} $branches {
  if {[dict get $branch kind] ne "gated" || [dict exists $branch back]} continue
  set direct [path_length [list [dict get $branch start] \
    [list [dict get $branch riser] [dict get $branch out]] \
    [list [dict get $branch drop] [dict get $branch out]] \
    [list [dict get $branch drop] [dict get $branch end_y]]]]
  set longest [expr {max($longest, $direct)}]
}
utl::info FLW 502 [format "lane trunks matched to %.1f um" $longest]

proc turn_for {branch target} {
  # M7 column of the turn that makes the path as long as the target
  set riser [dict get $branch riser]
  set drop  [dict get $branch drop]
  set fixed [expr {abs([dict get $branch out] - [lindex [dict get $branch start] 1]) \
    + abs([dict get $branch back] - [dict get $branch out]) \
    + abs([dict get $branch back] - [dict get $branch end_y])}]
  return [snap [expr {($target - $fixed + $riser + $drop) / 2}]]
}

proc clear_of {x columns} {
  foreach column $columns {
    if {abs($column - $x) < $::step - 1e-6} { return 0 }
  }
  return 1
}

# A repeater stands wherever a path crosses a channel, at the middle of
# the crossing, when it is at least repeat_min from the last one and from
# the end. A turn inside a channel, or within turn_reach of one, takes the
# repeater itself, and the M7 jog of that turn is left to the repeater's
# own connections on M6.
proc cuts_of {points} {
  set cuts {}
  set travelled 0.0
  set last 0.0
  set count [llength $points]
  set total [path_length $points]
  for {set i 0} {$i < $count - 1} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {$i + 1}]] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$y1 == $y2 && $length > 0} {
      set found {}
      foreach channel $::channels {
        lassign $channel west east
        set turn [expr {$i + 1 < $count - 2 && $x2 > $west - $::turn_reach && $x2 < $east + $::turn_reach}]
        if {$turn} {
          set x [expr {min(max($x2, $west + 1.5), $east - 1.5)}]
          set y [expr {($y2 + [lindex [lindex $points [expr {$i + 2}]] 1]) / 2}]
          lappend found [list [expr {$travelled + abs($x2 - $x1)}] turn [expr {$i + 1}] $x $y]
          continue
        }
        set low  [expr {max(min($x1, $x2), $west + 1.5)}]
        set high [expr {min(max($x1, $x2), $east - 1.5)}]
        if {$low >= $high} continue
        set x [expr {($low + $high) / 2}]
        if {abs($x - $x1) < 2.0 || abs($x2 - $x) < 2.0} continue
        lappend found [list [expr {$travelled + abs($x - $x1)}] straight $i $x $y1]
      }
      foreach cut [lsort -real -index 0 $found] {
        set at [lindex $cut 0]
        if {$at - $last < $::repeat_min || $total - $at < $::repeat_min} continue
        lappend cuts $cut
        set last $at
      }
    }
    set travelled [expr {$travelled + $length}]
  }
  return $cuts
}

set turns {}
proc find_turn {branch target} {
  # free M7 column nearest the one that makes the path as long as the
  # target, or "" when none lies inside the die
  set wanted [turn_for $branch $target]
  for {set distance 0} {$distance < 2000} {incr distance} {
    foreach sign {1 -1} {
      set candidate [snap [expr {$wanted + $sign * $distance * 0.064}]]
      if {$candidate < $::die_west + 2.0 || $candidate > $::die_east - 2.0} continue
      if {[is_free $::m7_spans $candidate] && [clear_of $candidate [concat $::turns $::drops $::risers]]} {
        return $candidate
      }
    }
  }
  return ""
}

proc branch_points {branch turn} {
  set start [dict get $branch start]
  set riser [dict get $branch riser]
  set out   [dict get $branch out]
  set drop  [dict get $branch drop]
  set end_y [dict get $branch end_y]
  if {$turn eq ""} {
    return [list $start [list $riser $out] [list $drop $out] [list $drop $end_y]]
  }
  set back [dict get $branch back]
  return [list $start [list $riser $out] [list $turn $out] [list $turn $back] [list $drop $back] [list $drop $end_y]]
}

set die_west [to_um [[$block getDieArea] xMin]]
set die_east [to_um [[$block getDieArea] xMax]]

# Lane trunks and their twins first; the trunks to the top's trees are
# sized afterwards against the lane trunks as drawn.
foreach name [concat $order_north $order_south] {
  set branch [dict get $branches $name]
  if {[dict exists $branch inside]} continue
  set turn ""
  if {[dict exists $branch back]} {
    set target $longest
    if {[dict get $branch kind] eq "twin"} { set target [dict get $branches lane[dict get $branch lane] length] }
    set turn [find_turn $branch $target]
    if {$turn eq ""} { utl::error FLW 513 "$name: no free M7 column for its turn" }
    lappend turns $turn
  }
  set points [branch_points $branch $turn]
  dict set branches $name points $points
  dict set branches $name length [path_length $points]
}

# A trunk's delay at SS is taken as 0.141 ps/um of wire and 27.1 ps a
# repeater, the fit of the routed trunks of the top with its trunks sized
# by tree latency (runs/top_trunks_2.rst, review D2). The average of
# 0.37 ps/um used before counted the repeaters into the wire and missed the
# wanted delay by up to about 50 ps. Each trunk to a tree of the top is
# drawn at the length, from the direct path up, whose delay on the fit
# comes nearest the lane trunks' mean delay on the fit plus the lanes' tree
# mean less its own tree's.
set wire_slope     0.141
set repeater_delay 27.1
proc trunk_delay {points} {
  return [expr {$::wire_slope * [path_length $points] + $::repeater_delay * [llength [cuts_of $points]]}]
}
set lane_delays {}
dict for {name branch} $branches {
  if {[dict get $branch kind] eq "gated"} { lappend lane_delays [trunk_delay [dict get $branch points]] }
}
set lane_delay [expr {[tcl::mathop::+ {*}$lane_delays] / double([llength $lane_delays])}]
utl::info FLW 514 [format "lane trunks %.1f ps on the fit" $lane_delay]

foreach name [concat $order_north $order_south] {
  set branch [dict get $branches $name]
  if {![dict exists $branch inside]} continue
  set want [expr {$lane_delay + $lane_inside - [dict get $branch inside]}]
  set best_points [branch_points $branch ""]
  set best_turn ""
  set best_error [expr {abs($want - [trunk_delay $best_points])}]
  set direct [path_length $best_points]
  if {[dict exists $branch back]} {
    for {set target [expr {$direct + 2 * $step}]} {$target < $direct + 2000.0} {set target [expr {$target + 1.0}]} {
      set turn [find_turn $branch $target]
      if {$turn eq ""} continue
      set points [branch_points $branch $turn]
      set error [expr {abs($want - [trunk_delay $points])}]
      if {$error < $best_error - 1e-9} {
        set best_error  $error
        set best_points $points
        set best_turn   $turn
      }
    }
  }
  if {$best_turn eq ""} {
    dict unset branches $name back
  } else {
    lappend turns $best_turn
  }
  dict set branches $name points $best_points
  dict set branches $name length [path_length $best_points]
  utl::info FLW 511 [format "%-8s want %.1f ps, drawn %.1f ps on the fit, %.1f um (direct %.1f um), %d repeaters" \
    $name $want [trunk_delay $best_points] [path_length $best_points] $direct [llength [cuts_of $best_points]]]
}

# --------------------------------------------------------------------------
# Repeaters
# --------------------------------------------------------------------------

proc split_path {points cuts} {
  # pieces between the cuts, and the repeater site of each cut
  set pieces {}
  set sites {}
  set current {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    set point [lindex $points $i]
    lappend current $point
    foreach cut $cuts {
      lassign $cut at type index x y
      if {$index != $i} continue
      if {$type eq "turn"} {
        lappend pieces $current
        lappend sites [list $x $y]
        set current {}
      } else {
        set direction [expr {[lindex [lindex $points [expr {$i + 1}]] 0] > [lindex $point 0] ? 1 : -1}]
        lappend current [list [expr {$x - $direction * $::cut_gap}] $y]
        lappend pieces $current
        lappend sites [list $x $y]
        set current [list [list [expr {$x + $direction * $::cut_gap}] $y]]
      }
    }
  }
  lappend pieces $current
  return [list $pieces $sites]
}

set master [[ord::get_db] findMaster $repeater]
set new_repeaters {}
dict for {name branch} $branches {
  set cuts [cuts_of [dict get $branch points]]
  lassign [split_path [dict get $branch points] $cuts] pieces sites
  set drivers [list [dict get $branch driver]]
  set loads {}
  set index 0
  foreach site $sites {
    set inst [odb::dbInst_create $block $master trunk_${name}_repeater$index]
    lassign $site x y
    $inst setLocation [to_dbu [expr {$x - [to_um [$master getWidth]] / 2}]] [to_dbu [expr {$y - [to_um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    lappend new_repeaters $inst
    lappend loads [$inst findITerm A]
    lappend drivers [$inst findITerm Y]
    incr index
  }
  lappend loads [dict get $branch end]
  dict set branches $name pieces $pieces
  dict set branches $name drivers $drivers
  dict set branches $name loads $loads
  dict set branches $name repeaters [llength $sites]
}

# New repeaters are legalized around cells that stay where they are.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_repeaters $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before {}
foreach inst $new_repeaters { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set worst_move 0.0
foreach inst $new_repeaters {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set worst_move [expr {max($worst_move, [to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
}
utl::info FLW 503 [format "%d repeaters placed, largest move %.2f um" [llength $new_repeaters] $worst_move]

# --------------------------------------------------------------------------
# Nets, end terminals and corridor obstructions
# --------------------------------------------------------------------------

# Each trunk net is cut into its driver's part and its load's part, each
# ending on a small terminal at the end of the drawn corridor wire, and the
# corridor wire itself is held as an obstruction. The router then draws
# only the short connections between the cell pins and the corridor ends.
proc segment_box {a b width} {
  lassign $a x1 y1
  lassign $b x2 y2
  set half [expr {$width / 2}]
  return [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
               [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
}

proc segment_layer {a b} {
  return [expr {[lindex $a 0] == [lindex $b 0] ? $::layer(M7) : $::layer(M6)}]
}

proc shorten {a b distance} {
  # point a moved toward b by distance
  lassign $a x1 y1
  lassign $b x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  if {$length == 0} { return $a }
  set f [expr {min(1.0, $distance / $length)}]
  return [list [expr {$x1 + ($x2 - $x1) * $f}] [expr {$y1 + ($y2 - $y1) * $f}]]
}

proc end_terminal {net name a b io} {
  # terminal on the first end box of the segment from a toward b
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType CLOCK
  set bpin [odb::dbBPin_create $bterm]
  lassign [segment_box $a [shorten $a $b $::end_box] $::trunk_width] x1 y1 x2 y2
  odb::dbBox_create $bpin [segment_layer $a $b] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  $bpin setPlacementStatus FIRM
  return $bterm
}

set obstructions {}
set trunk_nets {}
dict for {name branch} $branches {
  set pieces  [dict get $branch pieces]
  set drivers [dict get $branch drivers]
  set loads   [dict get $branch loads]
  set parts {}
  for {set k 0} {$k < [llength $pieces]} {incr k} {
    set points [lindex $pieces $k]
    set driver [lindex $drivers $k]
    set load   [lindex $loads $k]
    set net [$driver getNet]
    if {$net eq "NULL" || $k > 0} {
      set net [odb::dbNet_create $block trunk_${name}_$k]
      $net setSigType CLOCK
      $driver connect $net
    }
    $load disconnect
    set stub [odb::dbNet_create $block trunk_${name}_${k}_load]
    $stub setSigType CLOCK
    $load connect $stub
    set first [end_terminal $net trunk_${name}_${k}_start [lindex $points 0] [lindex $points 1] OUTPUT]
    set last  [end_terminal $stub trunk_${name}_${k}_end [lindex $points end] [lindex $points end-1] INPUT]
    set inner [lreplace $points 0 0 [shorten [lindex $points 0] [lindex $points 1] [expr {$end_box + $end_gap}]]]
    set inner [lreplace $inner end end [shorten [lindex $inner end] [lindex $inner end-1] [expr {$end_box + $end_gap}]]]
    if {[path_length $inner] > 0.2 && [path_length $points] > 2 * ($end_box + $end_gap) + 0.2} {
      foreach a [lrange $inner 0 end-1] b [lrange $inner 1 end] {
        if {$a eq $b} continue
        lassign [segment_box $a $b $trunk_width] x1 y1 x2 y2
        lappend obstructions [odb::dbObstruction_create $block [segment_layer $a $b] \
          [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
      }
    }
    lappend parts [list net $net stub $stub load $load points $points first $first last $last]
    lappend trunk_nets $net
  }
  dict set branches $name parts $parts
}
utl::info FLW 504 "[llength $trunk_nets] trunk nets, [llength $obstructions] corridor obstructions"

# Plan of the trunks, read back by the report
set plan [open $build_dir/trunk_routes.tcl w]
dict for {name branch} $branches {
  set nets {}
  foreach part [dict get $branch parts] { lappend nets [[dict get $part net] getName] }
  puts $plan [list dict set trunk_routes $name [list head [[dict get $branch head] getName] \
    end [[[dict get $branch end] getInst] getName]/[[[dict get $branch end] getMTerm] getName] \
    kind [dict get $branch kind] length [format %.1f [dict get $branch length]] \
    repeaters [dict get $branch repeaters] nets $nets points [dict get $branch points]]]
}
close $plan

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

if {[info exists ::env(TRUNK_PLAN_ONLY)]} {
  write_db $build_dir/5_2_trunks_plan.odb
  exit
}
global_route -end_incremental
write_db $build_dir/5_2_trunks_grt.odb

# The markers that this pass cannot clear are the router's via landings
# past a corridor end's terminal, which trunk_wires.tcl covers with the
# corridor wire; on the trial 22 of them were left after 61 iterations.
# The pass therefore stops after a few iterations.
utl::teeStringBegin
detailed_route -output_drc $report_dir/drc_trunks.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 8
set drt_messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]
utl::info FLW 505 "detailed routing left $violations violations"
write_db $build_dir/5_2_trunks_route.odb
