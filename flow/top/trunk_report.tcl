# ==========================================================================
# trunk_report.tcl  routed cclk trunks, corridors and latency
# ==========================================================================

set ::scan_enable_free 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
set corridor 0.32
source $build_dir/trunk_routes.tcl

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

if {[info exists ::env(TRUNK_SPEF)]} {
  set spef $::env(TRUNK_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef $build_dir/5_2_trunks.spef
  write_spef $spef
}
foreach corner {slow fast} { read_spef -corner $corner $spef }

# --------------------------------------------------------------------------
# Wire shapes
# --------------------------------------------------------------------------

proc to_um {value} { return [expr {$value / double($::dbu)}] }
source [file dirname [info script]]/trunk_shapes.tcl

proc pin_shapes {iterm} {
  set shapes {}
  set inst [$iterm getInst]
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set sx [expr {$orient in {MY R180} ? -1 : 1}]
  set sy [expr {$orient in {MX R180} ? -1 : 1}]
  if {$orient ni {R0 MX MY R180}} { error "[$inst getName]: orientation $orient" }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set xa [expr {$ox + $sx * [$box xMin]}]
      set xb [expr {$ox + $sx * [$box xMax]}]
      set ya [expr {$oy + $sy * [$box yMin]}]
      set yb [expr {$oy + $sy * [$box yMax]}]
      lappend shapes [list [$layer getName] [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
        [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] pin]
    }
  }
  return $shapes
}

proc touching {a b} {
  if {[lindex $a 0] ne [lindex $b 0]} { return 0 }
  lassign $a la ax1 ay1 ax2 ay2
  lassign $b lb bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} { set index $parent($index) }
  return $index
}

proc open_pieces {net} {
  # connected groups of a net's wires and pins, one when it has no open
  set shapes [net_shapes $net]
  set groups {}
  foreach iterm [$net getITerms] {
    set first [llength $shapes]
    lappend shapes {*}[pin_shapes $iterm]
    lappend groups [list $first [llength $shapes]]
  }
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touching [lindex $shapes $i] [lindex $shapes $j]]} {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  # the boxes of one via, and the shapes of one pin, are one conductor
  set via_first {}
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $shapes $i]
    if {[lindex $item 5] ne "via"} continue
    set id [lindex $item 6]
    if {[dict exists $via_first $id]} {
      set parent([find_root parent $i]) [find_root parent [dict get $via_first $id]]
    } else {
      dict set via_first $id $i
    }
  }
  foreach group $groups {
    lassign $group first last
    for {set k [expr {$first + 1}]} {$k < $last} {incr k} {
      set parent([find_root parent $k]) [find_root parent $first]
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} { lappend roots [find_root parent $i] }
  return [llength [lsort -unique $roots]]
}

# --------------------------------------------------------------------------
# Corridors
# --------------------------------------------------------------------------

# A wire shape on M6 or M7 longer than stub_limit must lie on one of its
# trunk's planned segments, within half a corridor of the centre line and
# within end_reach of its ends, where trunk_wires.tcl may lengthen a wire
# over a via landing. Shorter shapes are the connections to the pins, the
# longest of which runs from the gate cluster to the riser column.
set stub_limit 25.0
set end_reach  0.5
set shift [expr {[info exists ::env(TRUNK_CHECK_SHIFT)] ? $::env(TRUNK_CHECK_SHIFT) : 0.0}]

proc planned_boxes {points shift} {
  set boxes {}
  set half [expr {$::corridor / 2}]
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set name [expr {$x1 == $x2 ? "M7" : "M6"}]
    set x1 [expr {$x1 + $shift}]
    set x2 [expr {$x2 + $shift}]
    set y1 [expr {$y1 + $shift}]
    set y2 [expr {$y2 + $shift}]
    set along_x [expr {$name eq "M6" ? $::end_reach : 0.0}]
    set along_y [expr {$name eq "M7" ? $::end_reach : 0.0}]
    lappend boxes [list $name [expr {min($x1, $x2) - $half - $along_x}] [expr {min($y1, $y2) - $half - $along_y}] \
      [expr {max($x1, $x2) + $half + $along_x}] [expr {max($y1, $y2) + $half + $along_y}]]
  }
  return $boxes
}

proc inside {shape boxes} {
  lassign $shape name x1 y1 x2 y2
  foreach box $boxes {
    lassign $box layer bx1 by1 bx2 by2
    if {$layer ne $name} continue
    if {[to_um $x1] >= $bx1 - 1e-6 && [to_um $x2] <= $bx2 + 1e-6 && [to_um $y1] >= $by1 - 1e-6 && [to_um $y2] <= $by2 + 1e-6} { return 1 }
  }
  return 0
}

# A net named in TRUNK_BREAK_NET loses its wire before the check, which
# must then report it open.
if {[info exists ::env(TRUNK_BREAK_NET)]} {
  set broken [$block findNet $::env(TRUNK_BREAK_NET)]
  odb::dbWire_destroy [$broken getWire]
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

proc arrival {pin_name} {
  # an unclocked pin reads as -1
  set pin [get_pins $pin_name]
  set times {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set value [get_property $pin $property]
    lappend times [expr {[string is double -strict $value] ? $value : -1.0}]
  }
  return $times
}

set rows {}
set failures 0
dict for {name trunk} $trunk_routes {
  set head [$block findInst [dict get $trunk head]]
  set clock_pin [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
  lassign [arrival "[$head getName]/$clock_pin"] head_ss head_ff
  lassign [arrival [dict get $trunk end]] end_ss end_ff
  set planned [dict get $trunk length]
  set boxes [planned_boxes [dict get $trunk points] $shift]
  set routed 0.0
  set in_corridor 0.0
  set off_corridor 0.0
  set layers {}
  set opens 0
  foreach net_name [dict get $trunk nets] {
    set net [$block findNet $net_name]
    foreach shape [net_shapes $net] {
      lassign $shape layer x1 y1 x2 y2 kind
      if {$kind ne "wire"} continue
      set length [to_um [expr {max($x2 - $x1, $y2 - $y1)}]]
      set routed [expr {$routed + $length}]
      if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
      dict set layers $layer [expr {[dict get $layers $layer] + $length}]
      if {$layer ni {M6 M7}} continue
      if {[inside $shape $boxes]} {
        set in_corridor [expr {$in_corridor + $length}]
      } elseif {$length > $stub_limit} {
        set off_corridor [expr {$off_corridor + $length}]
      }
    }
    if {[open_pieces $net] > 1} { incr opens }
  }
  set upper [expr {[dict exists $layers M6] ? [dict get $layers M6] : 0.0}]
  set upper [expr {$upper + ([dict exists $layers M7] ? [dict get $layers M7] : 0.0)}]
  set verdict [expr {$in_corridor >= 0.98 * $planned && $off_corridor == 0.0 && $opens == 0 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  set trunk_ss [expr {$end_ss - $head_ss}]
  lappend rows [list $name [dict get $trunk head] [dict get $trunk end] $planned $routed \
    [expr {100.0 * $upper / max($routed, 1e-9)}] $in_corridor $off_corridor [dict get $trunk repeaters] \
    [llength [dict get $trunk nets]] $opens $head_ss $end_ss $end_ff $trunk_ss [expr {$trunk_ss / $planned}] $verdict]
  dict set arrivals $name [list $end_ss $end_ff]
}

set out [open $report_dir/trunks.txt w]
puts $out "Regional cclk trunks on routed, extracted wires (SS late and FF early arrival, ps from the cclk port)"
puts $out ""
puts $out [format "%-8s %-36s %-26s %8s %8s %6s %8s %6s %4s %4s %5s %8s %8s %8s %8s %6s %s" \
  trunk head end "plan um" "wire um" "M6M7%" "in cor" "off" reps nets opens "head SS" "end SS" "end FF" "trunk SS" "ps/um" check]
foreach row $rows {
  puts $out [format "%-8s %-36s %-26s %8.1f %8.1f %6.1f %8.1f %6.1f %4d %4d %5d %8.1f %8.1f %8.1f %8.1f %6.3f %s" {*}$row]
}

# Region pins and twins
set regions {}
dict for {name trunk} $trunk_routes {
  if {[dict get $trunk kind] in {gated merge buffer}} { lappend regions $name }
}
foreach corner {0 1} label {SS FF} {
  set values [lmap name $regions { lindex [dict get $arrivals $name] $corner }]
  set lanes_only [lmap name $regions { expr {[string match lane* $name] ? [lindex [dict get $arrivals $name] $corner] : [continue]} }]
  puts $out ""
  puts $out [format "region pins at %s: %d pins, %.1f to %.1f ps, spread %.1f ps (lane pins alone %.1f ps)" $label \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [expr {[tcl::mathfunc::max {*}$lanes_only] - [tcl::mathfunc::min {*}$lanes_only]}]]
}
puts $out ""
puts $out [format "%-6s %10s %10s %10s %10s %10s %10s" lane "cclk SS" "aon SS" "diff SS" "cclk FF" "aon FF" "diff FF"]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [dict get $arrivals lane$lane] gated_ss gated_ff
  lassign [dict get $arrivals aon$lane] twin_ss twin_ff
  puts $out [format "%-6d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $lane $gated_ss $twin_ss \
    [expr {$twin_ss - $gated_ss}] $gated_ff $twin_ff [expr {$twin_ff - $gated_ff}]]
}
puts $out ""
puts $out "$failures of [dict size $trunk_routes] trunks fail the corridor or open check (corridor shift $shift um)"
close $out
puts [read [open $report_dir/trunks.txt]]
if {$failures > 0} {
  utl::error FLW 520 "$failures of [dict size $trunk_routes] trunks fail the corridor or open check"
}
