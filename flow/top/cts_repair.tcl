# ==========================================================================
# cts_repair.tcl  crevasse_hca setup and hold repair on the built trees
# ==========================================================================

set ::scan_enable_free 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc timing_line {label} {
  utl::info FLW 371 [format "%-14s setup slow %7.1f ps  tns %9.1f ps  hold fast %6.1f ps  hold slow %6.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
timing_line "tree"

# ------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------
repair_timing -setup -repair_tns 50 -max_passes 300 -skip_gate_cloning -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
timing_line "setup repair"

# ------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------
repair_timing -hold -hold_margin 5.0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_line "hold repair"

global_connect
write_db $build_dir/4_2_cts_repair.odb

set report [open $report_dir/cts_repair.txt w]
puts $report [format "setup wns slow %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow %8.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast  %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold wns slow  %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/cts_repair_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/cts_repair_hold_paths.txt
