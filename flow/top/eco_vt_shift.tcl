# ==========================================================================
# eco_vt_shift.tcl  shift-mode hold on the final routes by flavor swaps
# ==========================================================================

# The second session of the flavor swaps (eco_vt.tcl gives the reasons).
# Sign-off read shift-mode hold -0.9 ps at FF from cmd_data[16] to
# u_cmd/command_id[0] on the first layout of runs/top_eco_6.rst; function
# mode reads the same path with another reference register and passes.
# This session read that endpoint at +4.4 ps at FF before any swap, 5.3 ps
# above sign-off, so hold_floor keeps 10 ps. On
# each endpoint under hold_floor at FF or SS in shift mode, the L and SL
# cells of its worst hold path take the R flavor, which is slower, one at
# a time. A swap is undone where an endpoint that the cell reaches would
# keep less than setup_floor of function-mode setup at SS: the function-
# mode slack that eco_vt.tcl wrote, less the loss that the swap makes in
# this session's setup slack at SS on the same endpoint.

# eco_close.tcl's shift-mode session runs this script too (ECO_SHIFT_STAGE
# names its spef, function-mode slack and output), and reads the SDC after
# the parasitics, so that the input delays count from the mean arrival on
# the routed wires, as sign-off counts them.
set ::env(TOP_FUNC_SDC) $::env(PROJECT_ROOT)/constraints/crevasse_hca.shift.sdc
set ::clock_tree_built 1
set ::icg_arcs_unconditional 1
set shift_stage [expr {[info exists ::env(ECO_SHIFT_STAGE)] ? $::env(ECO_SHIFT_STAGE) : ""}]
if {$shift_stage ne ""} { set ::env(SKIP_SDC) 1 }
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
if {$shift_stage eq ""} {
  set shift_spef  $build_dir/5_5_eco_fix.spef
  set shift_slack $build_dir/func_setup_slack_vt.tcl
  set shift_out   $build_dir/5_6_eco_vt.odb
  set shift_name  eco_vt_shift
} else {
  set shift_spef  $build_dir/$shift_stage.spef
  set shift_slack $build_dir/func_setup_slack_close.tcl
  set shift_out   $build_dir/$shift_stage.odb
  set shift_name  eco_close_shift
}
if {$shift_stage eq ""} { set_propagated_clock [all_clocks] }
foreach corner {slow fast} {
  read_spef -corner $corner $shift_spef
}
if {$shift_stage ne ""} {
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}
set func_setup_slack [dict create]
source $shift_slack
timing_line "final routes"

set hold_floor  10.0
set setup_floor 20.0
set report_dir  $build_dir/reports
set report [open $report_dir/$shift_name.txt w]
set swaps 0

proc say {text} {
  puts $::report $text
  utl::info FLW 711 $text
}

proc flavor_master {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} { return "" }
  if {$old eq $flavor} { return "" }
  if {[llength [get_lib_cells -quiet */${stem}$flavor]] == 0} { return "" }
  return ${stem}$flavor
}

proc master_of {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] getName]
}

proc swap_master {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { utl::error FLW 712 "no master $master" }
  $inst swapMaster $new
}

# Endpoints that the cell reaches, with this session's setup slack at SS.
proc reached_setup {cell} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set name [get_full_name $end]
      if {![dict exists $::func_setup_slack $name]} continue
      dict set found $name [list $end [get_property $end slack_max]]
    }
  }
  return $found
}

# The paths of a round are read into names, slacks and cells before any
# swap, since a swap rebuilds the timing graph's edges of its cell and a
# path found before it can no longer be followed (the first version of
# this session stopped in OpenSTA's edge table on the second swap).
set done {}
for {set round 1} {$round <= 20} {incr round} {
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor \
                    -group_path_count 50 -endpoint_path_count 1] {
      set endpoint [get_full_name [$path pin]]
      if {$endpoint in $done} continue
      set candidates {}
      foreach pin [[$path path] pins] {
        if {[sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0} continue
        set master [master_of $cell]
        if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $master]} continue
        if {[flavor_master $master R] ne ""} { lappend candidates $cell }
      }
      lappend misses [list $endpoint [sta::time_sta_ui [$path slack]] $corner $candidates]
    }
  }
  set changed 0
  foreach miss $misses {
    lassign $miss endpoint slack_before corner candidates
    if {$endpoint in $done} continue
    set helped 0
    foreach cell $candidates {
      set old [master_of $cell]
      if {[flavor_master $old R] eq ""} continue
      set before [reached_setup $cell]
      swap_master $cell [flavor_master $old R]
      set worst ""
      dict for {name entry} $before {
        lassign $entry end slack
        set after [get_property $end slack_max]
        set func [expr {[dict get $::func_setup_slack $name] + $after - $slack}]
        if {$worst eq "" || $func < $worst} { set worst $func; set worst_name $name }
      }
      if {$worst ne "" && $worst < $setup_floor} {
        swap_master $cell $old
        say [format "%s: %s to R undone, function setup at %s would be %.1f ps" \
          [get_full_name $cell] $old $worst_name $worst]
        continue
      }
      incr swaps
      say [format "%s: %s -> %s (shift hold %.1f ps at %s on %s)" [get_full_name $cell] $old \
        [flavor_master $old R] $slack_before $corner $endpoint]
      set helped 1
      break
    }
    if {!$helped} {
      lappend done $endpoint
      say [format "%s: shift hold %.1f ps at %s, no cell of its path can take the R flavor" \
        $endpoint $slack_before $corner]
    }
    incr changed $helped
  }
  if {$changed == 0} break
}
timing_line "shift hold"

# eco_close.tcl's session also speeds the scan clock's own taps
# (eco_close_taps.tcl).
if {$shift_stage ne ""} { source [file dirname [info script]]/eco_close_taps.tcl }

say "$swaps flavor swaps"
puts $report [format "shift hold wns fast   %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "shift hold wns slow   %8.1f ps" [sta::worst_slack -min -corner slow]]
puts $report [format "shift setup wns slow  %8.1f ps" [sta::worst_slack -max -corner slow]]
close $report
write_db $shift_out
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/${shift_name}_hold_paths.txt
