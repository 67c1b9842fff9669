# eco_close_patches_restore.tcl  the restore session of eco_close_patches.tcl
# Not part of the flow; run at commit a2a005a (see eco_close_patches.tcl).
set ::env(PATCH_STEP) restore
source [file dirname [info script]]/eco_close_patches.tcl
