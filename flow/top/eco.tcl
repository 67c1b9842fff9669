# ==========================================================================
# eco.tcl  crevasse_hca function-mode repair and ECO routing
# ==========================================================================

set ::scan_enable_free 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
# Nets that the shift-mode session changed have no wires yet, so they are
# timed here without parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_trunks.spef
}
timing_line "routed"
eco_begin

# ------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------
# Placement repaired the design with scan_en held low, so its net to every
# scan flop's SE pin was never buffered. It is free here, and scan_mode,
# which both modes hold, is freed for this step alone.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
timing_line "electrical repair"

# ------------------------------------------------------------------------
# Setup and hold in function mode
# ------------------------------------------------------------------------
# The lanes' views are now the ones written from their extracted layout,
# in place of the tree database's views that placement and the trees used.
# Buffers are not removed, since function mode cannot see the shift-mode
# hold buffers that the session before added.
repair_timing -setup -repair_tns 100 -max_passes 400 -skip_gate_cloning -skip_buffer_removal
timing_line "setup repair"
repair_timing -hold -hold_margin 5.0 -repair_tns 100
timing_line "hold repair"

eco_end

# ------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------
set report_dir $build_dir/reports
set drt_messages [eco_detailed_route $report_dir/drc_eco.rpt 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]

write_db $build_dir/5_3_eco.odb

# ------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco.spef }

set report [open $report_dir/eco.txt w]
puts $report [format "drc violations  %8s"      $violations]
puts $report [format "setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/eco_hold_paths.txt
