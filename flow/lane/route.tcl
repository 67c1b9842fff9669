# ==========================================================================
# route.tcl  hca_lane global and detailed routing
# ==========================================================================

source [file dirname [info script]]/setup.tcl

set ::scan_enable_free  1
set ::clock_tree_built  1
open_stage $build_dir/4_2_cts_repair.odb
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells

# ------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------
# M1 carries only cell pins and rails, and nothing is routed above M5
# because the top crosses the lane on M6 and up.
set bottom_routing_layer  M2
set_routing_layers -signal $bottom_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# M2 and M3 lose the most to the cells' pins and the M3 straps, so they
# are held back further than the stock 0.25 to keep the detailed router
# out of the pin rows.
set layer_adjustments {
    M2  0.50
    M3  0.30
    M4  0.20
    M5  0.20
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion_grt.rpt
set grt_messages [utl::teeStringEnd]

write_db $build_dir/5_1_grt.odb

regexp -line {^Total\s.*\s(\d+)\s*$} $grt_messages line overflow
regexp {Total wirelength: ([0-9.]+) um} $grt_messages line grt_wirelength

estimate_parasitics -global_routing

set report [open $report_dir/grt.txt w]
puts $report [format "overflow        %8d"        $overflow]
puts $report [format "wire length     %8.0f um"   $grt_wirelength]
puts $report [format "setup wns slow  %8.1f ps"   [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps"   [sta::total_negative_slack -max -corner slow]]
puts $report [format "setup wns fast  %8.1f ps"   [sta::worst_slack -max -corner fast]]
puts $report [format "hold wns fast   %8.1f ps"   [sta::worst_slack -min -corner fast]]
puts $report [format "hold tns fast   %8.1f ps"   [sta::total_negative_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps"   [sta::worst_slack -min -corner slow]]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/grt_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/grt_hold_paths.txt

# Overflow in the guides turns into shorts that the detailed router
# cannot clear, so the stage stops here with the database kept.
if {$overflow > 0} {
    utl::error FLW 161 "global routing left $overflow overflow, see [file tail $report_dir]/congestion_grt.rpt"
}

# ------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------
# The global routes read setup about 50 ps worse than the placement
# estimate that the tree stage repaired to (-52.7 against -0.8 ps on the
# first lane of this outline), so the repairs run again on them, and the
# router follows every change.
# The first lane of this outline also left 15 pins of the alias table's
# select 17 ps over the slew limit after routing, and the s5 to s6 label
# words 10.6 ps short, so slew and capacitance get their repair here too and
# setup a margin for the detailed wires.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes 400 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

set report [open $report_dir/grt_repair.txt w]
puts $report [format "setup wns slow  %8.1f ps"   [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps"   [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps"   [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps"   [sta::worst_slack -min -corner slow]]
close $report
write_db $build_dir/5_1_grt_repair.odb

# ------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------
utl::teeStringBegin
detailed_route -output_drc $report_dir/drc_route.rpt -drc_report_iter_step 5 -verbose 1
set drt_messages [utl::teeStringEnd]

write_db $build_dir/5_2_route.odb

set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]
regexp {Total wire length = ([0-9.]+) um} [lindex [regexp -all -inline {Total wire length = [0-9.]+ um} $drt_messages] end] line drt_wirelength

# ------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------
# The extracted values reach timing only through a SPEF read for each
# corner, because the global-route estimates stay in force otherwise.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}

set report [open $report_dir/route.txt w]
puts $report [format "drc violations  %8d"        $violations]
puts $report [format "wire length     %8.0f um"   $drt_wirelength]
puts $report [format "setup wns slow  %8.1f ps"   [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps"   [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps"   [sta::worst_slack -min -corner fast]]
puts $report [format "hold tns fast   %8.1f ps"   [sta::total_negative_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps"   [sta::worst_slack -min -corner slow]]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/route_hold_paths.txt
