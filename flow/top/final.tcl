# ==========================================================================
# final.tcl  crevasse_hca fill and final database
# ==========================================================================

set ::scan_enable_free 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# ------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------
# Each gap takes the threshold flavor of its neighbours, so all three are
# offered.
set fill_cells {}
foreach flavor {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
check_placement

# The ECO holds the trunk repeaters with dont_touch, which global_connect
# honours, so their supply pins would stay on no net.
unset_dont_touch [get_cells -quiet trunk_*_repeater*]
global_connect

# ------------------------------------------------------------------------
# Lane pin metal
# ------------------------------------------------------------------------
# Both routers end a wire at their own access point inside a lane pin, and
# the GDS carries the pin itself only as M5.PIN (50/251), which the deck
# and the mask ignore. Top and lane wires then stop up to 0.18 um apart.
# Each lane signal pin is added to its top net as an M5 patch, so that the
# two wires overlap on M5 drawing.
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]
set patched 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hca_lane"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $m5 ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
            [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
        $encoder end
        incr patched
    }
}
utl::info FLW 396 "$patched lane pins patched on M5"

# ------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
