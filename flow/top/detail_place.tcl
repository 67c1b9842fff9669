# ==========================================================================
# detail_place.tcl  crevasse_hca repair, legal placement and timing
# ==========================================================================

source [file dirname [info script]]/load.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------
repair_design
detailed_placement
optimize_mirroring

# ------------------------------------------------------------------------
# Setup repair at the slow corner
# ------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_3_place.odb

source [file dirname [info script]]/report.tcl
