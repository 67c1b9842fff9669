# ==========================================================================
# lane_views.tcl  hca_lane abstract and timing view for the top
# ==========================================================================

# One corner a session, so that each view keeps its own clock-to-output.
set kit_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $kit_dir/lib/NLDM
set corner     $::env(LANE_VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set memories   {fakeram_256x64 fakeregfile_128x64}
file mkdir $view_dir
suppress_message STA 1212

# ------------------------------------------------------------------------
# Views of the lane's cells
# ------------------------------------------------------------------------
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $kit_dir/lef/$memory.lef
}

# The standard cells come first, because the first Liberty file read sets
# the units (ps) in which the SDC is taken.
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach memory $memories {
  read_liberty $lib_dir/$memory.lib
}
read_db $::env(LANE_ODB)

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------
# The lane's SDC is read without its driving cells, because the model would
# otherwise count the clock port's driver into every arc, and without the
# source latency of cclk_aon, whose real arrival the top supplies.
set source [open $::env(LANE_SDC)]
set text [read $source]
close $source
set copy [open $view_dir/hca_lane_view.sdc w]
foreach line [split $text "\n"] {
  set line_text [string trim $line]
  if {[string match set_driving_cell* $line_text] || [string match "set_clock_latency -source*" $line_text]} continue
  puts $copy $line
}
close $copy

# A database with clock buffers has its tree, and port delays then count
# from the tree's mean arrival.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} { set tree_built 1; break }
}
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $view_dir/hca_lane_view.sdc
source $kit_dir/setRC.tcl

# Routed lanes bring their extracted wires, and placed ones an estimate.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![string match TAP* [$inst getName]]} { set placed 1; break }
}
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} elseif {$placed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Before the lane's own tree is built, its budgeted insertion from the
# clock pins to the flops and memories stands in as latency.
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 220.0 [get_clocks {cclk lclk}]
}

# ------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------
switch $corner {
  SS {
    write_abstract_lef -bloat_occupied_layers $view_dir/hca_lane.lef
    write_timing_model -library_name hca_lane $view_dir/hca_lane_slow.lib
  }
  TT { write_timing_model -library_name hca_lane_typical $view_dir/hca_lane_typical.lib }
  FF { write_timing_model -library_name hca_lane_fast $view_dir/hca_lane_fast.lib }
}
