# ==========================================================================
# tapcell.tcl  hca_lane well taps and end caps
# ==========================================================================

source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_2_macro_place.odb

# Rows are cut under the macros with the halo, which leaves the
# ring of cells in front of the memory pins for hold buffers.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_3_tapcell.odb
