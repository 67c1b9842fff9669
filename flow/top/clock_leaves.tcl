# ==========================================================================
# clock_leaves.tcl  clock leaves split on their routed wires
# ==========================================================================

# The tree stage split its leaves on placement estimates. On the routed
# wires a few leaves of the sparse always-on tree still reach registers up
# to 100 um from their buffer, and break the 60 ps clock slew limit at TT.
# Those slews come from the wire, so they are almost the same at SS (107.0
# against 111.5 ps on the worst leaf), and the limit below is read at SS.
# Registers farther than leaf_reach from such a leaf's buffer move, in
# groups of neighbours, to copies of the buffer placed among them.
set leaf_limit 55.0
set leaf_reach 25.0
set group_span 30.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]} { lappend sinks $iterm }
  }
  return $sinks
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set sinks [leaf_sinks $net]
  if {[llength $sinks] == 0} continue
  set worst 0.0
  foreach iterm $sinks {
    set pin [get_pins "[[$iterm getInst] getName]/CLK"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst > $leaf_limit} { lappend leaves [list $net $buffer $sinks $worst] }
}

set copies 0
foreach leaf $leaves {
  lassign $leaf net buffer sinks worst
  set name [$net getName]
  lassign [[$buffer findITerm Y] getAvgXY] found bx by
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $bx) + abs($y - $by) > $leaf_reach * $dbu} { lappend far [list $x $y $iterm] }
  }
  if {[llength $far] == 0} {
    utl::warn FLW 381 [format "%s: %.1f ps slew with every register within %.0f um" [$net getName] $worst $leaf_reach]
    continue
  }

  # Neighbours by x, each group within group_span of its first register
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 $far] {
    lassign $entry x y
    if {[llength $group] && abs($x - [lindex $group 0 0]) + abs($y - [lindex $group 0 1]) > $group_span * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group

  # A drawn trunk keeps its own loads.
  set input [[$buffer findITerm A] getNet]
  if {[string match trunk_* [$input getName]]} {
    utl::warn FLW 384 [format "%s: %.1f ps slew, left as it is since a drawn trunk drives its buffer" $name $worst]
    continue
  }
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 0]}]
      set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] clock_leaf_$copies]
    set copy_net [odb::dbNet_create $block clock_leaf_${copies}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  # A buffer left with no load goes.
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$loads == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  utl::info FLW 382 [format "%s: %.1f ps slew, %d of %d registers to %d copies, %d loads left" $name $worst \
    [llength $far] [llength $sinks] [llength $groups] $loads]
}
utl::info FLW 383 "[llength $leaves] leaves over $leaf_limit ps, $copies buffer copies"
