# ==========================================================================
# eco_setup.tcl  hca_lane function-mode repair on the routed lane
# ==========================================================================

source [file dirname [info script]]/setup.tcl

# Scan enable is free, as in the placement and tree stages, so that the
# shift paths keep their hold repair.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_db $build_dir/5_2_route.odb
read_sdc $func_sdc
pin_window
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_wire_models
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}

proc timing_line {label} {
  utl::info FLW 185 [format "%-14s setup slow %7.1f ps  tns %9.1f ps  hold fast %6.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# ------------------------------------------------------------------------
# Repair on the extracted wires
# ------------------------------------------------------------------------
# The routed wires read setup up to 45 ps worse than the placement
# estimate, on the truncation scan and the alias table. The new and resized
# cells are legalized around the others and their nets routed again by the
# next stage.
timing_line "routed"
global_route -start_incremental
foreach inst [$block getInsts] { set master_before([$inst getName]) [[$inst getMaster] getName] }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set pins_before([$net getName]) [net_pins $net]
}

repair_timing -setup -repair_tns 100 -max_passes 400 -skip_gate_cloning
timing_line "setup repair"
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
timing_line "hold repair"

# ------------------------------------------------------------------------
# Legal placement and the nets to route again
# ------------------------------------------------------------------------
set held {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend moved $inst
  }
}
utl::info FLW 186 "[llength $held] cells held, [llength $moved] new or resized"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 187 "$rerouted wires taken up"
global_route -end_incremental

write_db $build_dir/5_2_repair.odb
