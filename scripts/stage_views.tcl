#!/bin/sh
# ==========================================================================
# stage_views.tcl  netlist and estimated parasitics of a stage database
# ==========================================================================
# openroad takes no script arguments, so the shell passes them in the environment \
exec env STAGE_VIEWS_ARGS="$*" openroad -threads 1 -no_init -no_splash -exit "$0" < /dev/null

# The files land where a sign-off run puts its own (layout/final.v,
# parasitics/SS.spef and FF.spef), so the own checks read either.

proc fail {message} {
    puts "stage_views FAIL: $message"
    exit 2
}

set arguments [expr {[info exists ::env(STAGE_VIEWS_ARGS)] ? $::env(STAGE_VIEWS_ARGS) : ""}]
if {[llength $arguments] ni {2 3}} { fail "usage: stage_views.tcl STAGE.odb OUT_DIR \[ROUTED.spef\]" }
lassign $arguments database out_dir extracted
if {[catch {read_db $database} error]} { fail "cannot read $database: $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $database" }

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
suppress_message STA 1212
set kit_dir $::env(FLOW_HOME)/platforms/asap7
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
    }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match fakeram* $name] || [string match fakeregfile* $name]} {
            read_liberty $kit_dir/lib/NLDM/$name.lib
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend physical $name }
    }
}

# --------------------------------------------------------------------------
# Netlist and parasitics
# --------------------------------------------------------------------------
file mkdir $out_dir/layout $out_dir/parasitics
write_verilog -remove_cells $physical $out_dir/layout/final.v

# A routed database comes with its extracted parasitics, which serve both
# corners because the kit has one set of rules.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {$extracted eq "" || ![file readable $extracted]} { fail "$database is routed, name its extracted .spef" }
    foreach corner {SS FF} {
        file copy -force $extracted $out_dir/parasitics/$corner.spef
    }
    puts "stage_views: [$block getName] from $database, [llength [$block getInsts]] instances, parasitics from $extracted"
    exit 0
}

# The clock trees run on M4 and M5, as in the clock-tree stage.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
puts "stage_views: [$block getName] from $database, [llength [$block getInsts]] instances, parasitics estimated from placement"
