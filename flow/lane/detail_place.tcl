# ==========================================================================
# detail_place.tcl  hca_lane repair, legal placement and timing
# ==========================================================================

source [file dirname [info script]]/setup.tcl

# Function mode holds scan enable by case analysis, and repair skips a
# constant net, which left its 6,500 loads on the port. It is left free here
# so that the net gets its buffer tree.
set ::scan_enable_free 1
open_stage $build_dir/3_2_scan_stitch.odb

set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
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

# Repair buffers get their supply pins only from the stored rules.
global_connect

write_db $build_dir/3_3_place.odb

source [file dirname [info script]]/report.tcl
