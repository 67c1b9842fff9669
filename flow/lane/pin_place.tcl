# ==========================================================================
# pin_place.tcl  hca_lane pins by interface and edge
# ==========================================================================

source [file dirname [info script]]/setup.tcl
open_stage $build_dir/2_4_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre     [expr {$die_width / 2.0}]

# Memory spans kept free of pins on each edge
proc macro_spans {edge} {
    global block dbu macro_halo
    set spans {}
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set near_top    [expr {[$die yMax] - [$box yMax] < 4 * $dbu}]
        set near_bottom [expr {[$box yMin] - [$die yMin] < 4 * $dbu}]
        if {($edge eq "top" && $near_top) || ($edge eq "bottom" && $near_bottom)} {
            lappend spans [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
                                [expr {[$box xMax] / double($dbu) + $macro_halo}]]
        }
    }
    return $spans
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# ------------------------------------------------------------------------
# Spine edge clocks
# ------------------------------------------------------------------------
# cclk sits at the exact centre with cclk_aon and cclk_rst_n on either side.
set offset -1
foreach pin $clock_pins {
    place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.240} -force_to_die_boundary \
        -location [list [expr {round(($centre + $offset * 2 * $pin_gap) / 0.048) * 0.048 + 0.012}] 0]
    incr offset
}

# ------------------------------------------------------------------------
# Link edge
# ------------------------------------------------------------------------
set link_left  [expr {[lindex [lsort -real -index 1 [macro_spans top]] 0 1] + 1}]
set link_right [expr {[lindex [lsort -real -index 0 [macro_spans top]] end 0] - 1}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $link_left $link_right] \
    -pin_names [port_names $link_pins]
set_io_pin_constraint -group -order -pin_names [port_names {link_data*}]

# ------------------------------------------------------------------------
# Spine edge by interface
# ------------------------------------------------------------------------
# Configuration, scan, close_tag and region_req face the command unit and
# region control at the west end of the spine, and the record outputs face
# the merge nodes to the east.
set west_end  1.0
set east_end  [expr {$die_width - 1.0}]
foreach span [macro_spans bottom] {
    lassign $span left right
    if {$left > $centre} { set east_end [expr {min($east_end, $left)}] }
    if {$right < $centre} { set west_end [expr {max($west_end, $right)}] }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $west_end [expr {$centre - 3 * $pin_gap}]] \
    -pin_names [port_names $west_pins]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre + 3 * $pin_gap}] $east_end] \
    -pin_names [port_names $east_pins]
set_io_pin_constraint -group -order -pin_names [port_names {clu_data*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_gap

write_db $build_dir/2_5_pin_place.odb
