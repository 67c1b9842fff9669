# ==========================================================================
# bumps.tcl  bump feed points on the M9 straps, as TOML
# ==========================================================================

# Each rail has bumps on a 50 um grid, VDD and VSS offset by half a pitch
# in both directions. A bump feeds every M9 strap of its own net that lies
# under its 16 um pad, at three points along the strap.
read_db $::env(LOAD_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch  50.0
set pad    16.0

proc straps {net} {
  # centre lines of the net's M9 straps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

set output [open $::env(BUMPS_OUT) w]
foreach net {VDD VSS} first {25.0 50.0} {
  set points {}
  set centres [straps $net]
  for {set x $first} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      foreach centre $centres {
        if {abs($centre - $x) > $pad / 2} continue
        foreach offset {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $output
