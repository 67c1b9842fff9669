# ==========================================================================
# eco_route.tcl  crevasse_hca repair on the routed ECO database
# ==========================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
timing_line "routed"
eco_begin

# ------------------------------------------------------------------------
# Setup and hold in function mode
# ------------------------------------------------------------------------
# The first ECO's repairs lost 39 ps of setup and 16 ps of hold to their
# own detailed routes, so this round repairs with those margins.
set setup_margin 20.0
set hold_margin  15.0
# Buffering builds its trees from global routes, which a routed database
# no longer holds for every net (RSZ-0074), so setup is repaired by sizing
# and threshold swaps alone.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 400 -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
timing_line "setup repair"
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
timing_line "hold repair"

eco_end

# ------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------
set report_dir $build_dir/reports
set drt_messages [eco_detailed_route $report_dir/drc_eco_route.rpt 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]

write_db $build_dir/5_4_eco.odb

# ------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_4_eco.spef }

set report [open $report_dir/eco_route.txt w]
puts $report [format "drc violations  %8s"      $violations]
puts $report [format "setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/eco_route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/eco_route_hold_paths.txt
