# ==========================================================================
# eco_close_patches.tcl  the routes' metal patches put back after
#                        eco_close.tcl's incremental route
# ==========================================================================

# The detailed router, run by eco_close.tcl on the routed die, wrote every
# net's wires back and kept the RECT patches of only the nets that it
# routed itself: the DEF of 5_7_eco_close_route.odb held 468 patches where
# that of 5_6_eco_vt.odb held 64,889 (minimum-area pads on via landings and
# the covers of the trunk corridors' ends, eco_fix.tcl). Sign-off's routing
# check then read 37,677 minimum-area markers on M2 to M4, 2,832 corner
# spacing markers and the three corridor ends (Lef58Enclosure on M7); the
# router's own last pass had reported none.
#
# Two sessions (PATCH_STEP):
# - list: on 5_6_eco_vt.odb, the input of eco_close.tcl, every patch of
#   every net's wire is read from the database's DEF into patches.tcl.
# - restore: on 5_7_eco_close_route.odb, each listed patch whose anchor
#   point still lies on a wire or via shape of its net, on the patch's
#   layer, is drawn again on that net; a patch of a net that the router
#   moved away is left out and counted. The result is extracted again.

set ::clock_tree_built 1
set step $::env(PATCH_STEP)
set ::env(SKIP_SDC) 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk_shapes.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set patch_file $build_dir/5_7_eco_close_patches.tcl

if {$step eq "list"} {
  set def_file $build_dir/5_7_eco_close_before.def
  write_def $def_file
  set in [open $def_file r]
  set out [open $patch_file w]
  puts $out "# 5_7_eco_close_patches.tcl  written by flow/top/eco_close_patches.tcl from 5_6_eco_vt.odb:"
  puts $out "# the RECT patches of each net's routed wire, as {net layer x y dx1 dy1 dx2 dy2} in dbu"
  puts $out "set route_patches {}"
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
  close $out
  file delete $def_file
  if {$count == 0} { utl::error FLW 821 "no patch read from the DEF of the routed database" }
  utl::info FLW 822 "$count route patches listed"
  exit
}

if {$step ne "restore"} { utl::error FLW 823 "PATCH_STEP is list or restore, not $step" }
set route_patches {}
source $patch_file
set by_net [dict create]
foreach patch $route_patches { dict lappend by_net [lindex $patch 0] [lrange $patch 1 end] }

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
    lassign $patch layer x y
    set anchored 0
    foreach shape $shapes {
      lassign $shape slayer x1 y1 x2 y2
      if {$slayer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set anchored 1; break }
    }
    if {$anchored} { lappend keep $patch } else { incr moved }
  }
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
write_db $build_dir/5_7_eco_close_patched.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_7_eco_close.spef
