# ==========================================================================
# final.tcl  hca_lane fill and final database
# ==========================================================================

source [file dirname [info script]]/setup.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
open_stage $build_dir/5_4_slew.odb

# ------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------
# Each gap takes the threshold flavor of its neighbours, so all three are
# offered.
set fill_cells {}
foreach flavor {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
check_placement
global_connect

# ------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
