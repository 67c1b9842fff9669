# ==========================================================================
# route.tcl  crevasse_hca global and detailed routing
# ==========================================================================

set ::scan_enable_free 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set report_dir $build_dir/reports

# ------------------------------------------------------------------------
# Clock port shapes
# ------------------------------------------------------------------------
# The floorplan drew the cclk and txclk pins 0.5 um tall on M4, which runs
# horizontally, so the detailed router found no access point (DRT-0074).
# Each is redrawn 0.5 um long and one wire wide on the nearest M4 track.
set block [ord::get_db_block]
set m4    [[ord::get_db_tech] findLayer M4]
set grid  [$block findTrackGrid $m4]
set track_ys [$grid getGridY]
foreach name {cclk txclk} {
    set bterm [$block findBTerm $name]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [lindex $track_ys 0]
    foreach track $track_ys {
        if {abs($track - $centre) < abs($y - $centre)} { set y $track }
    }
    set west [expr {[$box xMin] == [[$block getDieArea] xMin]}]
    set x1 [expr {$west ? [$box xMin] : [$box xMax] - 500}]
    set x2 [expr {$west ? [$box xMin] + 500 : [$box xMax]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m4 $x1 [expr {$y - 12}] $x2 [expr {$y + 12}]
    $bpin setPlacementStatus FIRM
    utl::info FLW 362 [format "%s pin redrawn at y = %.3f um" $name [expr {$y / 1000.0}]]
}

# ------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------
# The lanes hold M1 to M5 for themselves, so the top's signals cross them
# on M6 and M7 and keep M2 to M5 for the spine and the channels.
set_routing_layers -signal M2-M7 -clock M4-M7
set layer_adjustments {
    M2  0.50
    M3  0.30
    M4  0.20
    M5  0.20
    M6  0.20
    M7  0.20
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion_grt.rpt
set grt_messages [utl::teeStringEnd]

write_db $build_dir/5_1_grt.odb

regexp -line {^Total\s.*\s(\d+)\s*$} $grt_messages line overflow
regexp {Total wirelength: ([0-9.]+) um} $grt_messages line grt_wirelength

estimate_parasitics -global_routing

set report [open $report_dir/grt.txt w]
puts $report [format "overflow        %8d"        $overflow]
puts $report [format "wire length     %8.0f um"   $grt_wirelength]
puts $report [format "setup wns slow  %8.1f ps"   [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps"   [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps"   [sta::worst_slack -min -corner fast]]
puts $report [format "hold tns fast   %8.1f ps"   [sta::total_negative_slack -min -corner fast]]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/grt_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/grt_hold_paths.txt

if {$overflow > 0} {
    utl::error FLW 361 "global routing left $overflow overflow, see [file tail $report_dir]/congestion_grt.rpt"
}

# ------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------
utl::teeStringBegin
detailed_route -output_drc $report_dir/drc_route.rpt -drc_report_iter_step 5 -verbose 1
set drt_messages [utl::teeStringEnd]

write_db $build_dir/5_2_route.odb

set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $drt_messages] end]
regexp {Total wire length = ([0-9.]+) um} [lindex [regexp -all -inline {Total wire length = [0-9.]+ um} $drt_messages] end] line drt_wirelength

# ------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}

set report [open $report_dir/route.txt w]
puts $report [format "drc violations  %8d"        $violations]
puts $report [format "wire length     %8.0f um"   $drt_wirelength]
puts $report [format "setup wns slow  %8.1f ps"   [sta::worst_slack -max -corner slow]]
puts $report [format "setup tns slow  %8.1f ps"   [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold wns fast   %8.1f ps"   [sta::worst_slack -min -corner fast]]
puts $report [format "hold tns fast   %8.1f ps"   [sta::total_negative_slack -min -corner fast]]
puts $report [format "hold wns slow   %8.1f ps"   [sta::worst_slack -min -corner slow]]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $report_dir/route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/route_hold_paths.txt
