# ==========================================================================
# macro_place.tcl  hca_lane memories at the side edges
# ==========================================================================

source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macros by master
set label_rams {}
set table_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64     { lappend label_rams $inst }
        fakeregfile_128x64 { lappend table_rams $inst }
    }
}
set label_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $label_rams]
if {[llength $label_rams] != 2 || [llength $table_rams] != 1} {
    utl::error FLW 131 "expected two label memories and one cluster table"
}

# Memory corners
# Every macro has its pins on its west side, so the west memory is mirrored
# to face the logic. Origins move inward onto the M4 track grid (0.048 um)
# and the site grid (0.054 um), so each memory sits within a step of flush.
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc grid_up {value step}   { expr {ceil($value / $step - 1e-6) * $step} }
proc grid_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

lassign [macro_size [lindex $label_rams 0]] ram_width ram_height
lassign [macro_size [lindex $table_rams 0]] table_width table_height

place_macro -macro_name [[lindex $label_rams 0] getName] -orientation MY \
    -location [list [grid_up $core_left 0.054] [grid_down [expr {$core_top - $ram_height}] 0.048]]
place_macro -macro_name [[lindex $label_rams 1] getName] -orientation R0 \
    -location [list [grid_down [expr {$core_right - $ram_width}] 0.054] \
                    [grid_down [expr {$core_top - $ram_height}] 0.048]]
# A core too short for the east column puts the table on the spine edge,
# just west of the east label memory's column.
set table_left [expr {$core_right - $table_width}]
if {$core_top - $core_bottom < $ram_height + $table_height + 2 * $macro_halo} {
    set table_left [expr {$core_right - $ram_width - 2 * $macro_halo - $table_width}]
}
place_macro -macro_name [[lindex $table_rams 0] getName] -orientation R0 \
    -location [list [grid_down $table_left 0.054] [grid_up $core_bottom 0.048]]

foreach inst [concat $label_rams $table_rams] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 132 [format "%s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $build_dir/2_2_macro_place.odb
