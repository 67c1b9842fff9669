#!/bin/sh
# ==========================================================================
# gated_share.tcl  share of cclk flops behind a regional gate
# ==========================================================================
# openroad takes no script arguments, so the shell passes them in the environment \
exec env GATED_SHARE_FILES="$*" openroad -no_init -no_splash -exit "$0" < /dev/null

set limit_pct   90.0
set cclk_period 0.892857
set kit_dir     $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "gated_share FAIL: $message"
    exit 2
}

set files [expr {[info exists ::env(GATED_SHARE_FILES)] ? $::env(GATED_SHARE_FILES) : ""}]
if {[llength $files] == 0} {
    fail "name a netlist (.v, the top's with the lane's) or one placed .odb"
}

# --------------------------------------------------------------------------
# Views and design
# --------------------------------------------------------------------------
suppress_message STA 1212
suppress_message ODB 394
set macros {fakeram_256x64 fakeregfile_128x64 fakeram_256x128}

if {[string match *.odb [lindex $files 0]]} {
    if {[llength $files] > 1 || [catch {read_db [lindex $files 0]} error]} {
        fail "cannot read [lindex $files 0] [expr {[info exists error] ? $error : {(one .odb at a time)}}]"
    }
} else {
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $kit_dir/lef/$macro.lef
    }
}

foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
    }
}
foreach macro $macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}

if {![string match *.odb [lindex $files 0]]} {
    set top hca_lane
    foreach file $files {
        if {[catch {read_verilog $file} error]} { fail "cannot read $file: $error" }
        if {![catch {exec grep -q {^module crevasse_hca\s*(} $file}]} { set top crevasse_hca }
    }
    if {[catch {link_design $top} error]} { fail "cannot link $top: $error" }
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "no cells in [join $files]" }
set top [$block getName]

# A lane read as an abstract hides its flops.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [lsearch $macros $master] < 0} {
        fail "$master is a black box in $top, name its netlist too"
    }
}

# --------------------------------------------------------------------------
# Clocks in functional mode
# --------------------------------------------------------------------------
foreach port {scan_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
}

# Every other clock port gets its own clock, so its flops are not counted.
foreach port [get_ports -quiet {lclk* txclk sclk}] {
    create_clock -name [get_name $port] -period 10 $port
}

if {$top eq "crevasse_hca"} {
    create_clock -name cclk -period $cclk_period [get_ports cclk]

    # A clock on each gate output takes over from cclk below it.
    set gates {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $cell ref_name]] && [string match *u_region* [get_full_name $cell]]} {
            lappend gates $cell
        }
    }
    if {[llength $gates] != 10} { fail "found [llength $gates] regional gates, expected ten" }

    set index 0
    foreach gate $gates {
        foreach pin [get_pins -of_objects $gate] {
            set gate_pin([get_property $pin lib_pin_name]) $pin
        }
        if {[lsearch [get_name [get_property $gate_pin(CLK) clocks]] cclk] < 0} {
            fail "[get_full_name $gate] is not clocked from the cclk port"
        }
        create_clock -name region_$index -period $cclk_period $gate_pin(GCLK)
        incr index
    }
} elseif {$top eq "hca_lane"} {
    # The lane's cclk pin is driven by its regional gate at the top.
    create_clock -name cclk -period $cclk_period [get_ports cclk_aon]
    create_clock -name region_lane -period $cclk_period [get_ports cclk]
} else {
    fail "top module $top is neither crevasse_hca nor hca_lane"
}

# --------------------------------------------------------------------------
# Flop count
# --------------------------------------------------------------------------
set gated   0
set ungated 0
set other   0
set idle    0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch $macros $cell] >= 0} continue
    set clocks [get_name [get_property $pin clocks]]
    if {[lsearch -glob $clocks region_*] >= 0} {
        incr gated
    } elseif {[lsearch $clocks cclk] >= 0} {
        incr ungated
    } elseif {[llength $clocks] > 0} {
        incr other
    } else {
        incr idle
    }
}

set total [expr {$gated + $ungated}]
if {$total == 0} { fail "no cclk flops in $top" }
set share [expr {100.0 * $gated / $total}]

set verdict [expr {$share >= $limit_pct ? "PASS" : "FAIL"}]
puts [format "gated_share %s: %s %.2f%% of cclk flops behind a regional gate (%d of %d), limit %.0f%%" \
    $verdict $top $share $gated $total $limit_pct]
puts [format "gated_share: %d flops on other clocks, %d with no clock" $other $idle]
if {$top eq "hca_lane"} {
    puts "gated_share: the lane alone gives its own share, the limit applies to the block"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
