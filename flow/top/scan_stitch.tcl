# ==========================================================================
# scan_stitch.tcl  crevasse_hca scan chains after global placement
# ==========================================================================

source [file dirname [info script]]/load.tcl

# The top keeps the last four of the 36 chains, and the lanes the rest.
set scan_in_ports    {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
set scan_out_ports   {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
set scan_sync_first  {*sync_meta* *rst_meta_n*}

# The shared script walks a clock pin back through CLK and A pins only,
# which stops at the top's scan clock multiplexers. Its clock_root is
# replaced, as soon as it is defined, by one that asks the timer for the
# clock at the pin, with scan_mode held at 0 by the functional SDC.
proc top_clock_root {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return "" }
  return [get_full_name [get_property [lindex $clocks 0] sources]]
}
proc replace_clock_root {command code result operation} {
  if {[lindex $command 1] eq "clock_root"} {
    proc clock_root {iterm} { return [top_clock_root $iterm] }
  }
}
trace add execution proc leave replace_clock_root
source $project_root/flow/common/scan_stitch.tcl
trace remove execution proc leave replace_clock_root

write_db $build_dir/3_2_scan_stitch.odb
