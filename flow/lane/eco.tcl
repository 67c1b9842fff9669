# ==========================================================================
# eco.tcl  hca_lane port buffers and shift-mode hold on the routed lane
# ==========================================================================
# 5_3_balance.odb (the clock trees sized on the routed wires) in, 5_3_eco.odb
# out. The die is routed afresh at the end: on the sized database the
# detailed router read the wires that it had drawn in the sizing session as
# missing their pins (7,517 nets with "pin not visited", 615,052 violations
# in the first pass, checkConnectivity break), with or without a new global
# route, while a route of every net from its guides converged to 0
# violations in 11 minutes (runs/hca_lane_route_7.rst).

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
set shift_sdc $project_root/constraints/hca_lane.shift.sdc
read_db $build_dir/5_3_balance.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_wire_models

proc load_mode {sdc} {
  global build_dir
  read_sdc $sdc
  pin_window
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_balance.spef
  }
}

proc timing_line {label} {
  utl::info FLW 181 [format "%-22s setup slow %7.1f ps  hold fast %6.1f ps  hold slow %6.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed_before $inst }
}

# ------------------------------------------------------------------------
# Input port buffers
# ------------------------------------------------------------------------
# Scan stitching joined scan_in[1] to scan_in[3] straight to their first
# flops after the port buffers were placed. Each such input gets a buffer
# beside its pin.
set touched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set logic 0
  foreach load $loads {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
  lappend touched [$net getName]
  utl::info FLW 182 "buffer on input [$bterm getName]"
}

# ------------------------------------------------------------------------
# Hold in shift mode
# ------------------------------------------------------------------------
# Function-mode repair never saw the link FIFO's handshake paths, which
# cross from lclk to cclk and become one sclk domain in shift.
load_mode $shift_sdc
timing_line "shift before"
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
timing_line "shift after"

# ------------------------------------------------------------------------
# Legal placement of the new cells
# ------------------------------------------------------------------------
foreach inst $placed_before { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed_before { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------
# The nets of the new cells lose their wires and get guides from a global
# route of the nets without wires (the router leaves wired nets as they
# are). Then every net loses its wires and keeps its guides, and the
# detailed router routes the die afresh.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $placed_before $inst] >= 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.20 M5 0.20} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -verbose
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 183 "[$net getName] has wires but no global route guide"
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
utl::info FLW 184 "$cleared nets lose their wires for a route of the die"
utl::teeStringBegin
detailed_route -output_drc $report_dir/drc_eco.rpt -verbose 1
set drt_messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]

write_db $build_dir/5_3_eco.odb

# ------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------
# The sign-off helpers refuse to move a referenced port delay to another
# clock, so the stage reads shift mode only. Function mode is read by the
# sign-off run.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco.spef }

set report [open $report_dir/eco.txt w]
puts $report [format "drc violations        %8s" $violations]
puts $report [format "shift setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "shift hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "shift hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report
