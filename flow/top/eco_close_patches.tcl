# ==========================================================================
# eco_close_patches.tcl  the routes' metal patches put back after
#                        eco_close.tcl's incremental route
# ==========================================================================

# Not part of the flow since eco_close.tcl writes its routed database
# before extract_parasitics: these scripts run in the stage 5_7_eco_close
# of flow/top.mk at commit a2a005a, and are kept for that layout
# (runs/top_eco_8.rst).
#
# There eco_close.tcl wrote its database after extract_parasitics, which
# drops the router's RECT patches: the DEF of 5_7_eco_close_route.odb held
# 468 patches where that of 5_6_eco_vt.odb held 64,889 (minimum-area pads
# on via landings and the covers of the trunk corridors' ends,
# eco_fix.tcl). Sign-off's routing check then read 37,677 minimum-area
# markers on M2 to M4, 2,832 corner spacing markers and the three corridor
# ends (Lef58Enclosure on M7); the router's own last pass had reported
# none. These scripts drew the patches again.
#
# Two sessions (PATCH_STEP):
# - list: on 5_6_eco_vt.odb, the input of eco_close.tcl, every patch of
#   every net's wire is read from the database's DEF into patches.tcl.
# - restore: on 5_7_eco_close_route.odb, each listed patch whose anchor
#   point still lies on a wire or via shape of its net on the patch's
#   layer, or that still touches one, is drawn
#   again on that net; a patch of a net that the router moved away is
#   left out and counted. The result is extracted again.

set ::clock_tree_built 1
set step $::env(PATCH_STEP)
set ::env(SKIP_SDC) 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk_shapes.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set patch_file $build_dir/5_7_eco_close_patches.tcl

# a net's pins, as sorted names
proc pin_list {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

if {$step eq "list"} {
  set def_file $build_dir/5_7_eco_close_before.def
  write_def $def_file
  set in [open $def_file r]
  set out [open $patch_file w]
  puts $out "# 5_7_eco_close_patches.tcl  written by flow/top/eco_close_patches.tcl from 5_6_eco_vt.odb:"
  puts $out "# the RECT patches of each net's routed wire, as {net layer x y dx1 dy1 dx2 dy2} in dbu"
  puts $out "set route_patches {}"
  puts $out "set route_pins \[dict create\]"
  set in_nets 0
  set net ""
  set count 0
  while {[gets $in line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s} $line]} { set in_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
    foreach {all layer x y dx1 dy1 dx2 dy2} [regexp -all -inline \
        {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $line] {
      puts $out [list lappend route_patches [list $net $layer $x $y $dx1 $dy1 $dx2 $dy2]]
      incr count
    }
  }
  close $in
  # each routed net's pins, so that the restore session finds the nets
  # that eco_close.tcl changed and routed again
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    puts $out [list dict set route_pins [$net getName] [pin_list $net]]
  }
  close $out
  file delete $def_file
  if {$count == 0} { utl::error FLW 821 "no patch read from the DEF of the routed database" }
  utl::info FLW 822 "$count route patches listed"
  exit
}

if {$step ne "restore"} { utl::error FLW 823 "PATCH_STEP is list or restore, not $step" }
set route_patches {}
set route_pins [dict create]
source $patch_file
set by_net [dict create]
foreach patch $route_patches { dict lappend by_net [lindex $patch 0] [lrange $patch 1 end] }

# the nets that eco_close.tcl changed (new, or with other pins), which it
# routed again
set rerouted_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $route_pins $name] && [dict get $route_pins $name] eq [pin_list $net]} continue
  lappend rerouted_nets $name
}

set kept_patches [dict create]
set restored 0
set moved 0
set missing 0
dict for {net_name patches} $by_net {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr missing [llength $patches]
    continue
  }
  set shapes [net_shapes $net]
  set keep {}
  foreach patch $patches {
    lassign $patch layer x y dx1 dy1 dx2 dy2
    set px1 [expr {$x + $dx1}]
    set py1 [expr {$y + $dy1}]
    set px2 [expr {$x + $dx2}]
    set py2 [expr {$y + $dy2}]
    # the patch's anchor point lies on a shape of its net on its layer (a
    # notch fill lies beside its anchor), or the patch touches one (the
    # covers of the corridor ends abut the corridor wire's end)
    set anchored 0
    foreach shape $shapes {
      lassign $shape slayer x1 y1 x2 y2
      if {$slayer ne $layer} continue
      if {($x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2)
          || ($px1 <= $x2 && $px2 >= $x1 && $py1 <= $y2 && $py2 >= $y1)} { set anchored 1; break }
    }
    if {$anchored} { lappend keep $patch } else { incr moved }
  }
  dict set kept_patches $net_name $keep
  if {![llength $keep]} continue
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  foreach patch $keep {
    lassign $patch layer x y dx1 dy1 dx2 dy2
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    $encoder addRect $dx1 $dy1 $dx2 $dy2
    incr restored
  }
  $encoder end
}
utl::info FLW 824 "$restored route patches drawn again, $moved left out on nets that the router moved, $missing on nets without wires"

# --------------------------------------------------------------------------
# Minimum area on the rerouted nets
# --------------------------------------------------------------------------
# The nets that the router routed again lost the patches that it made for
# them too (sign-off read minimum-area markers on clock leaf nets and hold
# buffer nets of the stage). On each net that eco_close.tcl changed, each group of touching shapes on M2 to M7, with the net's
# patches drawn again, whose area lies under the layer's minimum gets a
# patch: the group's bounding box, lengthened on both sides along the
# layer's direction until it meets the minimum.
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects { lassign $rect x1 y1 x2 y2; lappend xs $x1 $x2; lappend ys $y1 $y2 }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx1 [lindex $xs $i]
    set cx2 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy1 [lindex $ys $j]
      set cy2 [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x1 <= $cx1 && $x2 >= $cx2 && $y1 <= $cy1 && $y2 >= $cy2} {
          incr area [expr {($cx2 - $cx1) * ($cy2 - $cy1)}]
          break
        }
      }
    }
  }
  return $area
}
set dbu [$block getDbUnitsPerMicron]
set min_area [dict create]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  dict set min_area $name [list [expr {round([$layer getArea] * $dbu * $dbu)}] [$layer getDirection]]
}
set rerouted [llength $rerouted_nets]
set area_patches 0
foreach name $rerouted_nets {
  set net [$block findNet $name]
  set by_layer [dict create]
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {[dict exists $min_area $layer]} { dict lappend by_layer $layer [list $x1 $y1 $x2 $y2] }
  }
  if {[dict exists $kept_patches $name]} {
    foreach patch [dict get $kept_patches $name] {
      lassign $patch layer x y dx1 dy1 dx2 dy2
      if {[dict exists $min_area $layer]} {
        dict lappend by_layer $layer [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  set added {}
  dict for {layer rects} $by_layer {
    lassign [dict get $min_area $layer] need direction
    # groups of touching rectangles
    set rects [lsort -unique $rects]
    set count [llength $rects]
    for {set i 0} {$i < $count} {incr i} { set grp_of($i) $i }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $rects $i] ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $rects $j] bx1 by1 bx2 by2
        if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} continue
        set from $grp_of($j)
        set to $grp_of($i)
        if {$from == $to} continue
        for {set k 0} {$k < $count} {incr k} { if {$grp_of($k) == $from} { set grp_of($k) $to } }
      }
    }
    set members [dict create]
    for {set i 0} {$i < $count} {incr i} { dict lappend members $grp_of($i) [lindex $rects $i] }
    array unset grp_of
    dict for {id list} $members {
      if {[union_area $list] >= $need} continue
      set x1 [tcl::mathfunc::min {*}[lmap r $list { lindex $r 0 }]]
      set y1 [tcl::mathfunc::min {*}[lmap r $list { lindex $r 1 }]]
      set x2 [tcl::mathfunc::max {*}[lmap r $list { lindex $r 2 }]]
      set y2 [tcl::mathfunc::max {*}[lmap r $list { lindex $r 3 }]]
      if {$direction eq "HORIZONTAL"} {
        set length [expr {int(ceil($need / double($y2 - $y1)))}]
        set grow [expr {int(ceil(max(0, $length - ($x2 - $x1)) / 2.0))}]
        set box [list [expr {$x1 - $grow}] $y1 [expr {$x2 + $grow}] $y2]
      } else {
        set length [expr {int(ceil($need / double($x2 - $x1)))}]
        set grow [expr {int(ceil(max(0, $length - ($y2 - $y1)) / 2.0))}]
        set box [list $x1 [expr {$y1 - $grow}] $x2 [expr {$y2 + $grow}]]
      }
      lappend added [list $layer {*}$box]
    }
  }
  if {![llength $added]} continue
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  foreach entry $added {
    lassign $entry layer bx1 by1 bx2 by2
    set cx [expr {($bx1 + $bx2) / 2}]
    set cy [expr {($by1 + $by2) / 2}]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$bx1 - $cx}] [expr {$by1 - $cy}] [expr {$bx2 - $cx}] [expr {$by2 - $cy}]
    incr area_patches
    utl::info FLW 825 [format "%s: %s patch %.3f %.3f %.3f %.3f for minimum area" $name $layer \
      [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] [expr {$bx2 / double($dbu)}] [expr {$by2 / double($dbu)}]]
  }
  $encoder end
}
utl::info FLW 826 "$rerouted nets changed by the stage, $area_patches patches for minimum area"
write_db $build_dir/5_7_eco_close_patched.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_7_eco_close.spef
