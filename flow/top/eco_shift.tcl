# ==========================================================================
# eco_shift.tcl  crevasse_hca shift-mode hold on the routed top
# ==========================================================================

# The chains shift on sclk through the same trees. Function mode leaves the
# FIFO's pointer synchronizers and the scan outputs untimed, so their hold
# is repaired here, first, on the routed wires. The function-mode session
# then routes these changes with its own.
set ::env(TOP_FUNC_SDC) $::env(PROJECT_ROOT)/constraints/crevasse_hca.shift.sdc
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $build_dir/reports
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
timing_line "shift"
eco_begin
repair_timing -hold -hold_margin 5.0 -repair_tns 100
timing_line "shift repair"
eco_end

write_db $build_dir/5_3_eco_shift.odb

set report [open $report_dir/eco_shift.txt w]
puts $report [format "shift setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "shift hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "shift hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
close $report
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $report_dir/eco_shift_hold_paths.txt
