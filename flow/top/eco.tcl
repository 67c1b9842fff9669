# ==========================================================================
# eco.tcl  crevasse_hca function-mode repair on the routed top
# ==========================================================================

set ::scan_enable_free 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
timing_line "routed"
eco_begin

# ------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------
# Placement repaired the design with scan_en held low, so its net to every
# scan flop's SE pin was never buffered. It is free here.
repair_design -slew_margin 10 -cap_margin 10
timing_line "electrical repair"

# ------------------------------------------------------------------------
# Setup and hold in function mode
# ------------------------------------------------------------------------
# The lanes' views are now the ones written from their extracted layout,
# in place of the tree database's views that placement and the trees used.
# Hold buffers that the earlier repair left on setup paths may go.
repair_timing -setup -repair_tns 100 -max_passes 400 -skip_gate_cloning
timing_line "setup repair"
repair_timing -hold -hold_margin 5.0 -repair_tns 100
timing_line "hold repair"

# The changed nets get their guides here and their wires in the shift-mode
# session, which can read only its own SDC.
eco_end
write_db $build_dir/5_3_eco_func.odb
