# ==========================================================================
# eco_shift.tcl  crevasse_hca shift-mode hold on the routed top
# ==========================================================================

# The chains shift on sclk through the same trees. Function mode leaves the
# FIFO's pointer synchronizers and the scan outputs untimed, so their hold
# is repaired here, first, on the routed wires. The function-mode session
# then routes these changes with its own.
set ::env(TOP_FUNC_SDC) $::env(PROJECT_ROOT)/constraints/crevasse_hca.shift.sdc
set ::clock_tree_built 1
# Registers behind the regional gates are timed in shift mode as sign-off
# times them (platform.tcl, sequential_view).
set ::icg_arcs_unconditional 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $build_dir/reports
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_trunks.spef
}
timing_line "shift"
eco_begin

# ------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------
source [file dirname [info script]]/clock_leaves.tcl
timing_line "clock leaves"

# ------------------------------------------------------------------------
# Scan clock taps
# ------------------------------------------------------------------------
# The clock-tree stage left the scan clock inputs of the lclk and txclk
# multiplexers open. Each lane's lclk multiplexer now hangs on the end of
# that lane's twin trunk, and the txclk multiplexer on the end of the twin
# nearest to it. The corridor wire of a tapped net stays, and the router
# adds the branch to the multiplexer.
source $build_dir/trunk_routes.tcl
set twin_ends {}
dict for {name trunk} $trunk_routes {
  if {[dict get $trunk kind] ne "twin"} continue
  set net [$block findNet [lindex [dict get $trunk nets] end]]
  lassign [[$block findInst [lindex [split [dict get $trunk end] /] 0]] getLocation] x y
  dict set twin_ends [string range $name 3 end] [list net $net x $x y $y]
}
set ::eco_keep_wires {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {u_lclk_mux|u_txclk_mux} $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} continue
    lassign [$inst getLocation] x y
    if {[regexp {g_lclk\\?\[([0-7])\\?\]} $name -> lane]} {
      set end [dict get $twin_ends $lane]
    } else {
      set best ""
      dict for {lane end} $twin_ends {
        set distance [expr {abs([dict get $end x] - $x) + abs([dict get $end y] - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set nearest $end }
      }
      set end $nearest
    }
    set tap_net [get_nets [[dict get $end net] getName]]
    unset_dont_touch $tap_net
    $iterm connect [dict get $end net]
    set_dont_touch $tap_net
    lappend ::eco_keep_wires [[dict get $end net] getName]
    utl::info FLW 394 "$name/[[$iterm getMTerm] getName] tapped on [[dict get $end net] getName]"
  }
}
if {[llength $::eco_keep_wires] != 9} {
  utl::error FLW 395 "[llength $::eco_keep_wires] scan clock taps made, where the eight lclk and the txclk multiplexers need nine"
}
timing_line "taps"
source [file dirname [info script]]/scan_taps.tcl
timing_line "tap buffers"

# ------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------
# The function-mode ECO's detailed routes took back 16 ps of hold, and the
# shift paths have nanoseconds of setup, so shift hold is repaired with a
# wide margin.
repair_timing -hold -hold_margin 25.0 -repair_tns 100
timing_line "shift repair"
eco_end

write_db $build_dir/5_3_eco_shift.odb

set report [open $report_dir/eco_shift.txt w]
puts $report [format "shift setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "shift hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "shift hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $report_dir/eco_shift_hold_paths.txt
