# ==========================================================================
# trunk_wires.tcl  corridor wires of the cclk trunks and final routing
# ==========================================================================

set ::scan_enable_free 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set rule  [$block findNonDefaultRule trunk_wide]
set report_dir $build_dir/reports
set out_db [expr {[info exists ::env(TRUNK_ODB)] ? $::env(TRUNK_ODB) : "$build_dir/5_2_trunks.odb"}]
source $build_dir/trunk_routes.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

proc to_um  {value} { return [expr {$value / double($::dbu)}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
source [file dirname [info script]]/trunk_shapes.tcl

# --------------------------------------------------------------------------
# Pieces of each path
# --------------------------------------------------------------------------

proc position {points point} {
  # distance along the path to a point on it
  lassign $point x y
  set travelled 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set on [expr {($x1 == $x2 && abs($x - $x1) < 1e-3 && $y >= min($y1, $y2) - 1e-3 && $y <= max($y1, $y2) + 1e-3) \
               || ($y1 == $y2 && abs($y - $y1) < 1e-3 && $x >= min($x1, $x2) - 1e-3 && $x <= max($x1, $x2) + 1e-3)}]
    if {$on} { return [expr {$travelled + abs($x - $x1) + abs($y - $y1)}] }
    set travelled [expr {$travelled + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  error "point $point is off its path"
}

proc terminal_span {points name} {
  # path positions of the two ends of a terminal's centre line
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no terminal $name" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set half [expr {[to_um [expr {min([$box getDX], [$box getDY])}]] / 2}]
  set x1 [to_um [$box xMin]]
  set y1 [to_um [$box yMin]]
  set x2 [to_um [$box xMax]]
  set y2 [to_um [$box yMax]]
  if {[$box getDX] > [$box getDY]} {
    set ends [list [list [expr {$x1 + $half}] [expr {$y1 + $half}]] [list [expr {$x2 - $half}] [expr {$y1 + $half}]]]
  } else {
    set ends [list [list [expr {$x1 + $half}] [expr {$y1 + $half}]] [list [expr {$x1 + $half}] [expr {$y2 - $half}]]]
  }
  return [lsort -real [lmap end $ends { position $points $end }]]
}

proc point_at {points distance} {
  set travelled 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $travelled + $length + 1e-6} {
      set f [expr {$length == 0 ? 0 : ($distance - $travelled) / $length}]
      return [list [expr {$x1 + ($x2 - $x1) * $f}] [expr {$y1 + ($y2 - $y1) * $f}]]
    }
    set travelled [expr {$travelled + $length}]
  }
  return [lindex $points end]
}

set landing_limit 0.45

proc cover_landings {shape shapes} {
  # The router's via landings on a corridor end may reach past the wide
  # wire, and M6 and M7 accept only rectangles, so each end of the wire is
  # pushed out along its axis over every same-layer shape that touches it.
  set half [expr {[to_um [[$::rule getLayerRule $::m6] getWidth]] / 2}]
  foreach end {0 1} {
    set a [lindex $shape [expr {$end ? "end" : 0}]]
    set b [lindex $shape [expr {$end ? "end-1" : 1}]]
    lassign $a ax ay
    lassign $b bx by
    set vertical [expr {abs($ax - $bx) < 1e-6}]
    set name [expr {$vertical ? "M7" : "M6"}]
    set sign [expr {$vertical ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : 1)}]
    set reach [expr {$vertical ? $ay : $ax}]
    foreach item $shapes {
      lassign $item layer x1 y1 x2 y2
      if {$layer ne $name} continue
      set x1 [to_um $x1]
      set y1 [to_um $y1]
      set x2 [to_um $x2]
      set y2 [to_um $y2]
      if {$vertical} {
        if {$x2 < $ax - $half || $x1 > $ax + $half} continue
        if {$y2 < min($ay, $by) - $half - 0.1 || $y1 > max($ay, $by) + $half + 0.1} continue
        if {abs($ay - $y1) > 0.7 && abs($ay - $y2) > 0.7} continue
        set edge [expr {$sign > 0 ? $y2 - $half : $y1 + $half}]
      } else {
        if {$y2 < $ay - $half || $y1 > $ay + $half} continue
        if {$x2 < min($ax, $bx) - $half - 0.1 || $x1 > max($ax, $bx) + $half + 0.1} continue
        if {abs($ax - $x1) > 0.7 && abs($ax - $x2) > 0.7} continue
        set edge [expr {$sign > 0 ? $x2 - $half : $x1 + $half}]
      }
      set beyond [expr {$sign * ($edge - ($vertical ? $ay : $ax))}]
      if {$beyond > $::landing_limit} {
        utl::warn FLW 513 [format "%s landing %.3f um past a corridor end at %.3f %.3f left as it is" $name $beyond $ax $ay]
        continue
      }
      set reach [expr {$sign > 0 ? max($reach, $edge) : min($reach, $edge)}]
    }
    set moved [expr {$vertical ? [list $ax $reach] : [list $reach $ay]}]
    set shape [lreplace $shape [expr {$end ? "end" : 0}] [expr {$end ? "end" : 0}] $moved]
  }
  return $shape
}

proc piece {points from to} {
  set result [list [point_at $points $from]]
  set travelled 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set travelled [expr {$travelled + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$travelled > $from + 1e-6 && $travelled < $to - 1e-6} { lappend result $b }
  }
  lappend result [point_at $points $to]
  return $result
}

# --------------------------------------------------------------------------
# Corridor wires
# --------------------------------------------------------------------------

# Each corridor wire goes first in its net's wire, typed FIXED, so that the
# router keeps it. The router's own connections to the cell pins follow.
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {M6 M7}} { odb::dbObstruction_destroy $obstruction }
}

set drawn 0
dict for {name trunk} $trunk_routes {
  set points [dict get $trunk points]
  set k 0
  foreach net_name [dict get $trunk nets] {
    set net  [$block findNet $net_name]
    set stub [$block findNet trunk_${name}_${k}_load]
    set from [lindex [terminal_span $points trunk_${name}_${k}_start] 0]
    set to   [lindex [terminal_span $points trunk_${name}_${k}_end] 1]
    set shape [piece $points $from $to]
    set shape [cover_landings $shape [concat [net_shapes $net] [net_shapes $stub]]]

    set wire [odb::dbWire_create $block]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach a [lrange $shape 0 end-1] b [lrange $shape 1 end] {
      set layer [expr {abs([lindex $a 0] - [lindex $b 0]) < 1e-6 ? $m7 : $m6}]
      $encoder newPath $layer FIXED [$rule getLayerRule $layer]
      $encoder addPoint [to_dbu [lindex $a 0]] [to_dbu [lindex $a 1]]
      $encoder addPoint [to_dbu [lindex $b 0]] [to_dbu [lindex $b 1]]
    }
    foreach corner [lrange $shape 1 end-1] {
      $encoder newPath $m6 FIXED
      $encoder addPoint [to_dbu [lindex $corner 0]] [to_dbu [lindex $corner 1]]
      $encoder addTechVia $via67
    }
    $encoder end
    foreach source [list $net $stub] {
      if {[$source getWire] ne "NULL"} {
        $wire append [$source getWire]
        odb::dbWire_destroy [$source getWire]
      }
    }

    odb::dbBTerm_destroy [$block findBTerm trunk_${name}_${k}_start]
    odb::dbBTerm_destroy [$block findBTerm trunk_${name}_${k}_end]
    foreach iterm [$stub getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $stub
    $wire attach $net
    $net setWireOrdered 0
    $net setNonDefaultRule $rule
    incr drawn
    incr k
  }
}
utl::info FLW 511 "$drawn corridor wires drawn"
write_db $build_dir/5_2_trunks_wires.odb

# --------------------------------------------------------------------------
# Routing check
# --------------------------------------------------------------------------

utl::teeStringBegin
detailed_route -output_drc $report_dir/drc_trunk_wires.rpt -drc_report_iter_step 5 -verbose 1
set drt_messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]
utl::info FLW 512 "detailed routing with the corridor wires left $violations violations"
write_db $out_db
