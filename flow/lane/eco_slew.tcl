# ==========================================================================
# eco_slew.tcl  hca_lane data slew repair on the extracted final routes
# ==========================================================================
# 5_3_eco.odb and 5_3_eco.spef in, 5_4_slew.odb and 5_4_slew.spef out.
#
# The ECO stage routes the die afresh (eco.tcl), and the route stage's
# slew margin of 10% was set on global-route estimates. On the first lane
# built so, one net of the alias table's target lookup
# (u_clusterer/u_alias/u_target_b/net6161, a BUFx6f with 69 loads) came out
# of the fresh route with a slew of 323.9 ps at FF against sign-off's 320
# ps, where the earlier route had given it 290.7 ps (runs/hca_lane_route_7.rst).
# This stage repairs slew and capacitance on the extracted wires with the
# route stage's margin, and hold only where the repair leaves a miss, and
# routes the changed nets in a session of its own on the fully routed
# database, as the clock sizing stage does on the route stage's.

source [file dirname [info script]]/setup.tcl
source $project_root/flow/top/eco_common.tcl

set ::clock_tree_built 1
set ::scan_enable_free 1
read_db $build_dir/5_3_eco.odb
read_sdc $func_sdc
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco.spef }

# Slew violations against the cells' own limit less the margin, by pin
proc slew_count {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count [regexp -all -line {\(VIOLATED\)$} $text]
  utl::info FLW 186 "$label: $count pins over the slew limit"
  return $count
}

set slew_limit_margin 10
timing_line "routed"
slew_count "routed"

eco_begin
repair_design -slew_margin $slew_limit_margin -cap_margin $slew_limit_margin
timing_line "slew repair"
if {[sta::worst_slack -min -corner fast] < 0.0 || [sta::worst_slack -min -corner slow] < 0.0} {
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
  timing_line "hold repair"
}
eco_end
set messages [eco_detailed_route $report_dir/drc_slew.rpt]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]

# Every net with two pins or more must have its wires again.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 187 "[llength $unrouted] nets have no wires after the route: [lrange $unrouted 0 9]"
}
write_db $build_dir/5_4_slew.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_4_slew.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_4_slew.spef }
timing_line "routed again"
set over [slew_count "routed again"]

set report [open $report_dir/eco_slew.txt w]
puts $report [format "drc violations        %8s" $violations]
puts $report [format "slew pins over        %8d" $over]
puts $report [format "func setup wns slow   %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "func hold wns fast    %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "func hold wns slow    %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report
