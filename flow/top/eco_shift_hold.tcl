# ==========================================================================
# eco_shift_hold.tcl  shift-mode hold on the routed top, after the
#                     function-mode repairs
# ==========================================================================

# The first shift-mode session (eco_shift.tcl) repaired hold before any of
# its buffers had wires, and the function-mode sessions then changed the
# clock leaves' and the repaired paths' wires. On the rebuilt top the
# routed ECO database read shift hold at -78.1 ps (FF) on the serializer's
# output registers (runs/top_eco_4.rst). This session repairs shift hold
# on the routed and extracted database that the function-mode repair
# left, and routes the die again.
#
# Function-mode setup is out of this session's sight. eco_func_slack.tcl
# wrote it for every endpoint below 200 ps; an endpoint whose hold is short
# by D ps in shift mode is left alone here when its function-mode setup
# slack is below 2.5 D + 15 ps, since a hold buffer that adds D ps at FF
# added up to 2.5 times as much at SS with its wires on the command inputs.
# Those endpoints stay shift-mode hold misses, listed in the report.
set ::env(TOP_FUNC_SDC) $::env(PROJECT_ROOT)/constraints/crevasse_hca.shift.sdc
set ::clock_tree_built 1
# Registers behind the regional gates are timed in shift mode as sign-off
# times them (platform.tcl, sequential_view).
set ::icg_arcs_unconditional 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $build_dir/reports
set input_odb [file rootname [file tail $::env(LOAD_ODB)]]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$input_odb.spef
}
set func_setup_slack [dict create]
source $build_dir/func_setup_slack.tcl
timing_line "routed shift"

set hold_margin 15.0
set cost_ratio  2.5
set cost_floor  15.0

# ------------------------------------------------------------------------
# Endpoints that function-mode setup cannot pay for
# ------------------------------------------------------------------------
set short 0
set left {}
set left_pins {}
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -filter "direction == input" u_lane*/*]] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || ![string is double -strict $hold] || $hold >= $hold_margin} continue
  incr short
  set name [get_full_name $pin]
  if {![dict exists $func_setup_slack $name]} continue
  set deficit [expr {$hold_margin - $hold}]
  set setup [dict get $func_setup_slack $name]
  if {$setup < $cost_ratio * $deficit + $cost_floor} {
    lappend left [list $name [format %.1f $hold] $setup]
    lappend left_pins $pin
  }
}
utl::info FLW 522 "$short endpoints under the $hold_margin ps shift hold margin, [llength $left] left to function-mode setup"
if {[llength $left] > 0} {
  # A setting of this repair session alone; it is never written to an SDC.
  set_false_path -hold -to $left_pins
}

eco_begin
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
timing_line "shift repair"
eco_end

set drt_messages [eco_detailed_route $report_dir/drc_eco_shift_hold.rpt 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]
write_db $build_dir/5_5_eco_shift.odb

# ------------------------------------------------------------------------
# Timing on extracted wires, every endpoint timed again
# ------------------------------------------------------------------------
if {[llength $left] > 0} { unset_path_exceptions -hold -to $left_pins }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_5_eco_shift.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_5_eco_shift.spef }

set report [open $report_dir/eco_shift_hold.txt w]
puts $report [format "drc violations        %8s"      $violations]
puts $report [format "shift setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "shift hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "shift hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
puts $report "endpoints left to function-mode setup (name, shift hold before, function setup, ps):"
foreach entry $left { puts $report "  $entry" }
close $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/eco_shift_hold_paths.txt
