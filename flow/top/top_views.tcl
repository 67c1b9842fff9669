# ==========================================================================
# top_views.tcl  crevasse_hca abstract and timing view
# ==========================================================================

# One corner a session, so that each view keeps its own clock-to-output.
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner   $::env(TOP_VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
suppress_message STA 1212

# ------------------------------------------------------------------------
# Views of the cells, banks and lanes
# ------------------------------------------------------------------------
# The standard cells come first, because the first Liberty file read sets
# the units (ps) in which the SDC is taken. The lanes are timed by their
# own view of the same corner.
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(LANE_LIB)
read_db $::env(TOP_ODB)
read_spef $::env(TOP_SPEF)

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------
# The function-mode SDC is read without its driving cells, because the
# model would otherwise count the clock port's driver into every arc.
set source [open $::env(TOP_SDC)]
set text [read $source]
close $source
set copy [open $view_dir/crevasse_hca_view.sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $copy

set ::clock_tree_built 1
read_sdc $view_dir/crevasse_hca_view.sdc
set_propagated_clock [all_clocks]

# at_mean_arrival times the design while the SDC is read, and
# write_timing_model builds on that timing where it finds it (clock-to-output
# 28 ps long at SS). Reading the SPEF again makes it start afresh.
read_spef $::env(TOP_SPEF)

# ------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside, so every arc is
# written without OCV.
switch $corner {
  SS {
    write_abstract_lef -bloat_occupied_layers $view_dir/crevasse_hca.lef
    write_timing_model -library_name crevasse_hca $view_dir/crevasse_hca_slow.lib
  }
  TT { write_timing_model -library_name crevasse_hca_typical $view_dir/crevasse_hca_typical.lib }
  FF { write_timing_model -library_name crevasse_hca_fast $view_dir/crevasse_hca_fast.lib }
}
