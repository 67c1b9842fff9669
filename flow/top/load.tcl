# ==========================================================================
# load.tcl  crevasse_hca views, netlist or database, and SDC
# ==========================================================================

set project_root $::env(PROJECT_ROOT)
set build_dir    $::env(TOP_BUILD)
set view_dir     $build_dir/views
set macro_names  {fakeram_256x128}
source $project_root/flow/common/platform.tcl

# Lane views
# The lane's abstract and its timing views come from its own layout, one
# Liberty file for each corner.
read_physical_views
read_lef $::env(LANE_LEF)
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)

# Design
if {[info exists ::env(LOAD_ODB)] && $::env(LOAD_ODB) ne ""} {
  read_db $::env(LOAD_ODB)
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design crevasse_hca
}

set func_sdc $project_root/constraints/crevasse_hca.func.sdc
if {[info exists ::env(TOP_FUNC_SDC)]} { set func_sdc $::env(TOP_FUNC_SDC) }
if {![info exists ::env(SKIP_SDC)]} {
  read_sdc $func_sdc
  if {![info exists ::skip_planned_latency] && ![info exists ::clock_tree_built]} {
    source [file dirname [info script]]/latency.tcl
  }
}
set_wire_models
