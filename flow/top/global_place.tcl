# ==========================================================================
# global_place.tcl  crevasse_hca port buffers and global placement
# ==========================================================================

source [file dirname [info script]]/load.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------
# West end of the spine
# ------------------------------------------------------------------------
# The command unit and the bunch counter are held in the 80 um of spine
# east of the gate cluster. The placer would otherwise pull the command
# unit toward the middle of the lanes that it configures, 300 um away from
# the cmd_* ports, whose 0.45 ns budget leaves no time for that wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set west  0
set south 0
set north [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match u_region/u_far_enable* [$inst getName]]} continue
  if {[string match u_region/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    set west [expr {max($west, [$box xMax])}]
  }
  if {[[$inst getMaster] getName] eq "hca_lane"} {
    if {[$inst getOrient] eq "MX"} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
}
set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$west + 5 * $dbu}] [expr {$south + 2 * $dbu}] \
  [expr {$west + 85 * $dbu}] [expr {$north - 2 * $dbu}]
set group [odb::dbGroup_create $region west_end]
foreach inst [$block getInsts] {
  if {[string match u_cmd/* [$inst getName]] || [string match u_bunch/* [$inst getName]]} {
    $group addInst $inst
  }
}

# The region control's logic is held in the 4 um between the gate cluster
# and the command unit, so that the gates feeding the enable registers sit
# beside them. Left free, the placer pulls that logic 80 um east toward the
# lanes' region_req pins, and every enable then crosses that distance twice.
set region [odb::dbRegion_create $block region_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$west + round(0.5 * $dbu)}] [expr {$south + 2 * $dbu}] \
  [expr {$west + round(4.5 * $dbu)}] [expr {$north - 2 * $dbu}]
set group [odb::dbGroup_create $region region_logic]
foreach inst [$block getInsts] {
  if {[string match u_region/* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"
      && ![string match u_region/u_far_enable* [$inst getName]]} {
    $group addInst $inst
  }
}

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------
# Synthesis buffers go, so that repair starts from the placed logic.
remove_buffers
buffer_ports -inputs -outputs

# The top is mostly wire, so a modest target density keeps each unit
# together next to the lane pins and banks that it serves.
global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_design_area

write_db $build_dir/3_1_global_place.odb
