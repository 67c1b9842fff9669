# ==========================================================================
# trunk_shapes.tcl  wire and via shapes of a routed net
# ==========================================================================

proc net_shapes {net} {
  # layer name and box of every wire and via shape of a net, in dbu, with
  # the number of the via that a via box belongs to
  set shapes {}
  set vias 0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set item     [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $item]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
            [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}] via $vias]
        }
        incr vias
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}
