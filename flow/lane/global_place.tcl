# ==========================================================================
# global_place.tcl  hca_lane entry checks and global placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl
read_db $build_dir/2_5_pin_place.odb

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------
# OpenSTA only warns when an SDC name matches nothing, so the warnings are
# caught while the file is read and stop the stage.
utl::teeStringBegin
read_sdc $func_sdc
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $sdc_messages]
if {[llength $unmatched]} {
    utl::error FLW 141 "[llength $unmatched] names in [file tail $func_sdc] match nothing"
}
set_wire_models

# Clocks, output delays, loops and generated clocks must be clean.
# Asynchronous inputs have no input delay by design.
set setup_errors [sta::check_timing_cmd 0 1 1 1 0 1 1]
foreach error $setup_errors {
    utl::warn FLW 147 "[lindex $error 0] [lrange $error 1 5]"
}
if {[llength $setup_errors]} {
    utl::error FLW 142 "check_setup reports [llength $setup_errors] kinds of unclocked or untimed logic"
}

# Unconstrained endpoints
# Scan inputs stay open until the chains are stitched, and check_setup
# does not count the set_max_delay from the reset ports, so both are set
# aside. Every other endpoint must be timed.
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $error 1 end] {
        set pin [get_pins $name]
        if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
        set bounded 0
        foreach path_end [find_timing_paths -to $pin -path_delay max] {
            if {[$path_end is_path_delay]} { set bounded 1 }
        }
        if {!$bounded} { lappend unconstrained $name }
    }
}
if {[llength $unconstrained]} {
    utl::error FLW 142 "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 4]"
}

# ------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo       [expr {round($macro_halo * $dbu)}]
set illegal    {}
set boxes      {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} { lappend illegal "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend illegal "$name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} { lappend illegal "$name is off the site grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] + 2 * $halo && [$other_box xMin] < [$box xMax] + 2 * $halo &&
            [$box yMin] < [$other_box yMax] + 2 * $halo && [$other_box yMin] < [$box yMax] + 2 * $halo} {
            lappend illegal "$name and $other overlap with their halos"
        }
    }
    lappend boxes $name $box
}
foreach problem $illegal {
    utl::warn FLW 143 $problem
}
if {[llength $illegal]} {
    utl::error FLW 144 "[llength $illegal] macro placement faults"
}

# ------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Synthesis buffers go, so that repair starts from the placed logic.
remove_buffers
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------
# New buffers get their supply pins only from the stored connection rules.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open_supplies]} {
    utl::error FLW 145 "[llength $open_supplies] supply pins unconnected: [lrange $open_supplies 0 4]"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        utl::error FLW 146 "grid of $net is not connected"
    }
}

# ------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_design_area

write_db $build_dir/3_1_global_place.odb
