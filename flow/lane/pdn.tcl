# ==========================================================================
# pdn.tcl  hca_lane power grid, supply pins on M5
# ==========================================================================

source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_3_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------
# The M5 straps are the block's supply pins, crossed by the top's M6.
define_pdn_grid -name lane -voltage_domains CORE -pins M5

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M3 -width 0.090 -spacing 0.342 -pitch $strap_pitch_m3 -offset 2.664 -snap_to_grid
add_pdn_stripe -grid lane -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.300 -snap_to_grid

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M3}
add_pdn_connect -grid lane -layers {M2 M5}

# ------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------
# Their supply pins are M4 bars across the whole macro, so the M5 straps
# that pass over each memory drop onto them.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $build_dir/2_4_pdn.odb
