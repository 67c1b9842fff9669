# ==========================================================================
# handoff_sdc.tcl  one mode's SDC with its reference registers resolved
# ==========================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output  $::env(HANDOFF_OUT)
suppress_message STA 1212

# ------------------------------------------------------------------------
# Slow views and final layout
# ------------------------------------------------------------------------
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach view $::env(HANDOFF_LIBS) {
  read_liberty $view
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------
# Read on the built tree, every port delay counts from the register nearest
# its clock's mean arrival at SS.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set references {}
foreach clock [all_clocks] {
  set name  [sta::get_name $clock]
  set words [at_mean_arrival $name]
  set pin   [expr {[dict exists $words -reference_pin] ? [sta::get_full_name [dict get $words -reference_pin]] : ""}]
  dict set references $name $pin
}

# ------------------------------------------------------------------------
# Copy without the helper library
# ------------------------------------------------------------------------
# The copy defines at_mean_arrival with the registers found here, so that a
# tool without the sign-off command's library reads the same constraints.
set pins ""
dict for {name pin} $references {
  append pins "    [list $name $pin]\n"
}
set helper [string map [list @PINS@ $pins] {proc at_mean_arrival {clock} {
  set reference_pins {
@PINS@  }
  set pin [dict get $reference_pins $clock]
  if {$pin eq ""} { return [list -clock $clock] }
  return [list -clock $clock -reference_pin [get_pins $pin]]
}}]

set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set at [lsearch -exact [lmap line $lines { string trim $line }] "source /opt/signoff/sdc.tcl"]
if {$at < 0} {
  utl::error FLW 600 "[file tail $::env(HANDOFF_SDC)] does not source the sign-off SDC library"
}

set copy [open $output w]
puts $copy "# [file tail $output]  from [file tail $::env(HANDOFF_SDC)] on [file tail $::env(HANDOFF_ODB)],"
puts $copy "# with the reference registers found at SS (flow/common/handoff_sdc.tcl)"
puts $copy [join [lreplace $lines $at $at $helper] "\n"]

# The library also sets every clock propagated once the tree is built,
# which the copy must say itself.
puts $copy "# Clock trees built"
puts $copy "set_propagated_clock \[all_clocks\]"
close $copy
