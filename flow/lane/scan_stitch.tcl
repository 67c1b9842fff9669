# ==========================================================================
# scan_stitch.tcl  hca_lane scan chains after global placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl
open_stage $build_dir/3_1_global_place.odb

source $project_root/flow/common/scan_stitch.tcl

write_db $build_dir/3_2_scan_stitch.odb
