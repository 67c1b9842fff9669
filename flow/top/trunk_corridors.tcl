# ==========================================================================
# trunk_corridors.tcl  corridor wires of the drawn trunks, as drawn
# ==========================================================================

# The trunk stage's database holds every corridor wire as drawn. Later
# sessions compare their trunks with this record and draw a lost corridor
# again from it.
read_db $::env(LOAD_ODB)
source [file dirname [info script]]/trunk_shapes.tcl

set build_dir $::env(TOP_BUILD)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set rule  [$block findNonDefaultRule trunk_wide]
set wide  [[$rule getLayerRule [$tech findLayer M6]] getWidth]

set trunk_routes [dict create]
source $build_dir/trunk_routes.tcl

set out [open $build_dir/trunk_corridors.tcl w]
puts $out "# Written by flow/top/trunk_corridors.tcl from [file tail $::env(LOAD_ODB)]"
set count 0
dict for {name trunk} $trunk_routes {
  foreach net_name [dict get $trunk nets] {
    set rects {}
    foreach shape [net_shapes [$block findNet $net_name]] {
      lassign $shape layer x1 y1 x2 y2 kind
      if {$kind ne "wire" || $layer ni {M6 M7}} continue
      if {min($x2 - $x1, $y2 - $y1) != $wide} continue
      lappend rects [list $layer $x1 $y1 $x2 $y2]
    }
    if {[llength $rects] == 0} { utl::error FLW 611 "$net_name has no corridor wire in [file tail $::env(LOAD_ODB)]" }
    puts $out [list dict set trunk_corridors $net_name [lsort -unique $rects]]
    incr count
  }
}
close $out
utl::info FLW 612 "$count corridor wires written"
