# ==========================================================================
# trunks.tcl  reserved M6 and M7 routes of the regional cclk trunks
# ==========================================================================

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]

# A corridor is 0.32 um wide, room for a 0.16 um trunk with double spacing
# on both sides, and corridors of one direction are 0.64 um apart.
set corridor 0.32
set step     0.64

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc supply_spans {layer horizontal} {
  # occupied spans of the supply straps on one layer, across their width
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          lappend spans [list [um [$box yMin]] [um [$box yMax]]]
        } else {
          lappend spans [list [um [$box xMin]] [um [$box xMax]]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

proc free_tracks {spans from direction count} {
  # centres of corridors clear of the straps, walking away from a start
  global corridor step
  set tracks {}
  set centre $from
  while {[llength $tracks] < $count} {
    set low  [expr {$centre - $corridor / 2 - 0.064}]
    set high [expr {$centre + $corridor / 2 + 0.064}]
    set clear 1
    foreach span $spans {
      if {[lindex $span 1] > $low && [lindex $span 0] < $high} { set clear 0; break }
    }
    if {$clear} {
      lappend tracks $centre
      set centre [expr {$centre + $direction * $step}]
    } else {
      set centre [expr {$centre + $direction * 0.064}]
    }
  }
  return $tracks
}

proc nearest_free {spans centre} {
  foreach distance {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
    foreach sign {1 -1} {
      set candidate [expr {$centre + $sign * $distance * 0.064}]
      if {[llength [free_tracks $spans $candidate 1 1]] && [lindex [free_tracks $spans $candidate 1 1] 0] == $candidate} {
        return $candidate
      }
    }
  }
  error "no free corridor near $centre"
}

proc reserve {layer x1 y1 x2 y2} {
  # a routing obstruction along one segment, as wide as a corridor
  global corridor
  set half [expr {$corridor / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xl [expr {round((min($x1, $x2) - ([$layer getDirection] eq "VERTICAL" ? $half : 0)) * $dbu)}]
  set xh [expr {round((max($x1, $x2) + ([$layer getDirection] eq "VERTICAL" ? $half : 0)) * $dbu)}]
  set yl [expr {round((min($y1, $y2) - ([$layer getDirection] eq "HORIZONTAL" ? $half : 0)) * $dbu)}]
  set yh [expr {round((max($y1, $y2) + ([$layer getDirection] eq "HORIZONTAL" ? $half : 0)) * $dbu)}]
  odb::dbObstruction_create [ord::get_db_block] $layer $xl $yl $xh $yh
  return [list [$layer getName] {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]]
}

# --------------------------------------------------------------------------
# Regions and their gates
# --------------------------------------------------------------------------

set lane_master [[ord::get_db] findMaster hca_lane]
set ram_master  [[ord::get_db] findMaster fakeram_256x128]
set regions {}
set lanes_east 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $lane_master} {
    set net [[$inst findITerm link_valid] getNet]
    regexp {link([0-7])_valid} [[lindex [$net getBTerms] 0] getName] -> lane
    set pin [$inst findITerm cclk]
    lassign [$pin getAvgXY] found x y
    set bbox [$inst getBBox]
    set north [expr {$lane < 4}]
    set edge [um [expr {$north ? [$bbox yMin] : [$bbox yMax]}]]
    dict set regions lane$lane [list net [[$pin getNet] getName] x [um $x] y $edge north $north]
    set lanes_east [expr {max($lanes_east, [um [$bbox xMax]])}]
    set spine_edge($north) $edge
  }
}

# The merge tree is entered at the middle of the spine, and the packet
# buffer at the mouth of its column next to lanes 3 and 7.
set spine_mid [expr {($spine_edge(0) + $spine_edge(1)) / 2}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $ram_master} continue
  set net [[[$inst findITerm clk] getNet] getName]
  dict set regions buffer [list net $net x [expr {$lanes_east + 5.0}] y $spine_mid north 1]
  break
}
foreach iterm [[$block findNet [dict get $regions lane0 net]] getITerms] {
  if {[$iterm isOutputSignal]} { set root_net [[[$iterm getInst] findITerm CLK] getNet] }
}
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [[[$gate findITerm GCLK] getNet] getName]
  set known 0
  dict for {name region} $regions {
    if {[dict get $region net] eq $gclk} { set known 1 }
  }
  if {!$known} {
    dict set regions merge [list net $gclk x [expr {$lanes_east / 2}] y $spine_mid north 0]
  }
}
dict for {name region} $regions {
  set net [$block findNet [dict get $region net]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict set regions $name gate [[$iterm getInst] getName]
      dict set regions $name gate_x [um $x]
      dict set regions $name gate_y [um $y]
    }
  }
}

# --------------------------------------------------------------------------
# Corridors
# --------------------------------------------------------------------------

# Horizontal runs lie over the lane rows, a micron inside their spine
# edges, and the risers leave the gate cluster in its own columns.
set m6_spans [supply_spans $m6 1]
set m7_spans [supply_spans $m7 0]
set north_tracks [free_tracks $m6_spans [expr {$spine_edge(1) + 1.0}] 1 8]
set south_tracks [free_tracks $m6_spans [expr {$spine_edge(0) - 1.0}] -1 8]
set gate_east 0
dict for {name region} $regions { set gate_east [expr {max($gate_east, [dict get $region gate_x])}] }
set risers [free_tracks $m7_spans [expr {$gate_east + 3.0}] 1 10]

# --------------------------------------------------------------------------
# Matched lane trunks
# --------------------------------------------------------------------------

# Every lane trunk is as long as the longest direct one. Shorter ones go
# out past their lane and come back on the next corridor, so the extra
# length is wire, which tracks the longest trunk at every corner.
set longest 0
set index(1) 0
set index(0) 0
set riser 0
foreach lane {3 2 1 0 7 6 5 4} {
  set region [dict get $regions lane$lane]
  set north [dict get $region north]
  set tracks [expr {$north ? $north_tracks : $south_tracks}]
  set out [lindex $tracks $index($north)]
  set px  [nearest_free $m7_spans [dict get $region x]]
  set x_riser [lindex $risers $riser]
  dict set regions lane$lane out $out
  dict set regions lane$lane back [lindex $tracks [expr {$index($north) + 1}]]
  dict set regions lane$lane px $px
  dict set regions lane$lane riser $x_riser
  set direct [expr {abs($out - [dict get $region gate_y]) + ($px - $x_riser) + abs($out - [dict get $region y])}]
  set longest [expr {max($longest, $direct)}]
  incr index($north) [expr {$lane % 4 == 3 ? 1 : 2}]
  incr riser
}

set trunks {}
foreach lane {0 1 2 3 4 5 6 7} {
  set region  [dict get $regions lane$lane]
  set x_riser [dict get $region riser]
  set gy   [dict get $region gate_y]
  set px   [dict get $region px]
  set py   [dict get $region y]
  set out  [dict get $region out]
  set back [dict get $region back]
  if {$lane % 4 == 3} { set back $out }
  set fixed [expr {abs($out - $gy) + abs($back - $out) + abs($back - $py)}]
  set turn  [nearest_free $m7_spans [expr {($longest - $fixed + $x_riser + $px) / 2}]]
  if {$lane % 4 == 3} { set turn $px }
  set segments {}
  lappend segments [reserve $m7 $x_riser $gy $x_riser $out]
  lappend segments [reserve $m6 $x_riser $out $turn $out]
  if {$back != $out} {
    lappend segments [reserve $m7 $turn $out $turn $back]
    lappend segments [reserve $m6 $turn $back $px $back]
  }
  lappend segments [reserve $m7 $px $back $px $py]
  set length [expr {abs($out - $gy) + ($turn - $x_riser) + abs($back - $out) + ($turn - $px) + abs($back - $py)}]
  lappend trunks lane$lane [list gate [dict get $region gate] net [dict get $region net] length $length segments $segments]
}

# --------------------------------------------------------------------------
# Merge tree and packet buffer trunks
# --------------------------------------------------------------------------

# These regions have their own trees in the spine and the east column, so
# their trunks run straight and the trees take up the difference.
foreach name {merge buffer} corridor_index {7 7} {
  set region [dict get $regions $name]
  set north [expr {$name eq "buffer"}]
  set track [lindex [expr {$north ? $north_tracks : $south_tracks}] $corridor_index]
  set x_riser [lindex $risers $riser]
  incr riser
  set gy [dict get $region gate_y]
  set px [nearest_free $m7_spans [dict get $region x]]
  set py [dict get $region y]
  set segments {}
  lappend segments [reserve $m7 $x_riser $gy $x_riser $track]
  lappend segments [reserve $m6 $x_riser $track $px $track]
  lappend segments [reserve $m7 $px $track $px $py]
  set length [expr {abs($track - $gy) + ($px - $x_riser) + abs($track - $py)}]
  lappend trunks $name [list gate [dict get $region gate] net [dict get $region net] length $length segments $segments]
}

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

# The clock-tree stage reads this file, lifts the obstructions it names
# and draws each trunk along its segments.
set plan [open $build_dir/trunk_plan.tcl w]
puts $plan "set trunk_corridor $corridor"
puts $plan "set trunk_longest [format %.3f $longest]"
dict for {name trunk} $trunks {
  dict set trunk length [format %.1f [dict get $trunk length]]
  puts $plan [list dict set trunk_plan $name $trunk]
}
close $plan

puts [format "%-8s %-40s %-16s %10s" region gate net length_um]
dict for {name trunk} $trunks {
  puts [format "%-8s %-40s %-16s %10.1f" $name [dict get $trunk gate] [dict get $trunk net] [dict get $trunk length]]
}

write_db $build_dir/2_3_trunks.odb
