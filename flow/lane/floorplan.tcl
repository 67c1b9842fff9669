# ==========================================================================
# floorplan.tcl  hca_lane netlist, scan swap and outline
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $func_sdc

# ------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------
source $project_root/flow/common/scan_swap.tcl

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------
# The outline is the largest 3:2 die in whole row pairs within the area
# goal. The scan netlist, grown to its routed size, must then fit the
# core at the target utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_height [expr {floor((sqrt($die_area_limit / $aspect_ratio) - 2 * $core_margin_y) / $height_step) * $height_step}]
while 1 {
    set die_height [expr {$core_height + 2 * $core_margin_y}]
    set core_width [expr {round(($die_height * $aspect_ratio - 2 * $core_margin_x) / $width_step) * $width_step}]
    set die_width  [expr {$core_width + 2 * $core_margin_x}]
    if {$die_width * $die_height <= $die_area_limit} break
    set core_height [expr {$core_height - $height_step}]
}
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area * (1.0 + $routed_growth) + $macro_area) / $core_area}]

utl::info FLW 121 [format "scan netlist cells %.1f um2, macros %.1f um2, routed estimate %.1f%% of %.1f um2" \
    $cell_area $macro_area [expr {100 * $utilization}] $core_area]
utl::info FLW 122 [format "core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2)" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
if {$utilization > $target_utilization} {
    utl::error FLW 123 [format "routed estimate of %.1f%% exceeds the target of %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

write_db $build_dir/2_1_floorplan.odb
