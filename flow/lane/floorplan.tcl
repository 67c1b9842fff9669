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
# The core is sized for the routed cell area, taken as the scan netlist's
# area plus the growth to routing, together with the macros.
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
set core_area   [expr {($cell_area * (1.0 + $routed_growth) + $macro_area) / $target_utilization}]

# The die is 3:2 and the core sits inside fixed margins, so the die height
# solves (1.5 h - 2 mx) (h - 2 my) = core area. The core height is rounded
# up to whole row pairs, and the width then keeps the die at 3:2.
set margin_sum  [expr {$aspect_ratio * 2 * $core_margin_y + 2 * $core_margin_x}]
set margin_prod [expr {4 * $core_margin_x * $core_margin_y}]
set die_height  [expr {($margin_sum + sqrt($margin_sum ** 2 - 4 * $aspect_ratio * ($margin_prod - $core_area)))
                       / (2 * $aspect_ratio)}]
set core_height [expr {ceil(($die_height - 2 * $core_margin_y) / $height_step - 1e-6) * $height_step}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_width  [expr {round(($die_height * $aspect_ratio - 2 * $core_margin_x) / $width_step) * $width_step}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]

utl::info FLW 121 [format "scan netlist cells %.1f um2, macros %.1f um2, core %.1f um2" \
    $cell_area $macro_area $core_area]
utl::info FLW 122 [format "core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2)" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
if {$die_width * $die_height > $die_area_limit} {
    utl::error FLW 123 [format "die of %.0f um2 exceeds the outline limit of %.0f um2" \
        [expr {$die_width * $die_height}] $die_area_limit]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

write_db $build_dir/2_1_floorplan.odb
