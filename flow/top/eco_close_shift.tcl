# ==========================================================================
# eco_close_shift.tcl  shift-mode hold after eco_close.tcl, by flavor swaps
# ==========================================================================

# eco_vt_shift.tcl on the database, parasitics and function-mode setup
# slack that eco_close.tcl wrote.
set ::env(ECO_SHIFT_STAGE) 5_7_eco_close
source [file dirname [info script]]/eco_vt_shift.tcl
