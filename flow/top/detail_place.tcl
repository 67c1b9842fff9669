# ==========================================================================
# detail_place.tcl  crevasse_hca repair, legal placement and timing
# ==========================================================================

# Scan enable is left free, so that its net to every scan flop is buffered.
set ::scan_enable_free 1
source [file dirname [info script]]/load.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------
# Synthesis leaves one tie cell for each constant, and one of them held
# 225 inputs of a merge node. Each load gets a tie of its own beside it.
foreach tie_port [get_lib_pins {*/TIELOx1_ASAP7_75t_L/L */TIEHIx1_ASAP7_75t_L/H}] {
  repair_tie_fanout -separation 1.0 $tie_port
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------
# Long spine nets get a repeater at least every 150 um, which leaves timing
# repair to size them rather than to find them.
repair_design -max_wire_length 150
detailed_placement
optimize_mirroring

# ------------------------------------------------------------------------
# Setup repair at the slow corner
# ------------------------------------------------------------------------
# Buffer removal is skipped, because it took repeaters off the long spine
# nets that the later moves then could not put back.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_3_place.odb

source [file dirname [info script]]/report.tcl
