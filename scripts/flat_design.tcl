# ==========================================================================
# flat_design.tcl  crevasse_hca read flat with its lanes, one corner
# ==========================================================================

# The caller sets top_dir and lane_dir (sign-off output folders), corner
# (SS or FF), mode (func or shift) and report_dir, and defines fail. With
# electrical_only set, only the ports' drivers and loads are taken from
# the constraints.

set project_root   [file normalize [file dirname [info script]]/..]
set kit_dir        $::env(FLOW_HOME)/platforms/asap7
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set cclk_period    892.857

if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
foreach path [list $top_dir/layout/final.v $lane_dir/layout/final.v \
                   $top_dir/parasitics/$corner.spef $lane_dir/parasitics/$corner.spef \
                   $project_root/constraints/crevasse_hca.$mode.sdc] {
    if {![file readable $path]} { fail "missing $path" }
}

# --------------------------------------------------------------------------
# Views of the corner
# --------------------------------------------------------------------------
# Only this corner is loaded, because with several corners in one session
# the latency through a clock gate mixes them.
suppress_msg 1212
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $corner]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------
if {[catch {
    read_verilog $top_dir/layout/final.v
    read_verilog $lane_dir/layout/final.v
    link_design crevasse_hca
} error]} { fail "cannot link crevasse_hca: $error" }
foreach lane $lane_instances {
    if {[get_cells -quiet $lane] eq "" || [get_property [get_cells $lane] ref_name] ne "hca_lane"} {
        fail "no hca_lane instance $lane in $top_dir/layout/final.v"
    }
}

if {[catch {
    read_spef $top_dir/parasitics/$corner.spef
    foreach lane $lane_instances {
        read_spef -path $lane $lane_dir/parasitics/$corner.spef
    }
} error]} { fail "cannot read parasitics: $error" }

# Every driver with a load must carry extracted parasitics. Outputs that
# drive nothing (the tree's dummy loads, unused memory bits) have no net to
# annotate and are left out.
file mkdir $report_dir
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set annotation [read [set file [open $report_dir/annotation.txt]]]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read the parasitic annotation report"
}
set loaded 0
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "" || $pin eq "NULL"} { fail "unannotated driver [string trim $line] not found" }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            if {[incr loaded] <= 20} { puts "flat_design: no parasitics on the net of [string trim $line]" }
            break
        }
    }
    $edges finish
}
if {$loaded > 0} { fail "$loaded of $unannotated unannotated drivers have loads" }

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# A power session takes no clocks, because the timer gives every pin of a
# clock network its clock's activity and a stopped or gated clock would
# count as running.
set sdc $project_root/constraints/crevasse_hca.$mode.sdc
if {[info exists electrical_only] && $electrical_only} {
    set lines [lsearch -all -inline -regexp [split [read [set file [open $sdc]]] \n] {^set_(driving_cell|load) }]
    close $file
    if {[llength $lines] < 2} { fail "no drivers and loads in $sdc" }
    foreach line $lines {
        if {[catch {eval $line} error]} { fail "cannot apply $line: $error" }
    }
    return
}

# Port delays count from the built tree's mean arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} {
    fail "cannot read the $mode constraints: $error"
}

# The lanes' own constraints hold inside them too: their memories take the
# typical-view derate, and their link FIFO crossings keep the lane's bound.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

# The constraints are read in this scope, so a name that they set again
# would be lost here.
if {[llength $lane_instances] != 8} { fail "the constraints changed the lane list" }
if {$mode eq "func"} {
    foreach lane $lane_instances {
        set link_clock [get_clocks lclk[string index $lane end]]
        set into_cclk [get_cells [list $lane/u_link_fifo/u_wr_gray_sync/sync_meta* \
                                       $lane/u_link_fifo/u_wr_request_sync/sync_meta* \
                                       $lane/u_link_fifo/u_wr_ack_sync/sync_meta*]]
        set into_lclk [get_cells [list $lane/u_link_fifo/u_rd_gray_sync/sync_meta* \
                                       $lane/u_link_fifo/u_rd_request_sync/sync_meta* \
                                       $lane/u_link_fifo/u_rd_ack_sync/sync_meta* \
                                       $lane/u_link_fifo/u_enable_sync/sync_meta*]]
        set storage   [get_cells $lane/u_link_fifo/storage*]
        set read_word [get_cells $lane/u_link_fifo/word\[*]
        if {[llength $into_cclk] == 0 || [llength $into_lclk] == 0 || [llength $storage] == 0 || [llength $read_word] == 0} {
            fail "link FIFO synchronizers of $lane not found"
        }
        set_max_delay $cclk_period -ignore_clock_latency -from $link_clock -to $into_cclk
        set_false_path -hold -from $link_clock -to $into_cclk
        set_max_delay $cclk_period -ignore_clock_latency -from [get_clocks cclk] -to $into_lclk
        set_false_path -hold -from [get_clocks cclk] -to $into_lclk
        set_max_delay $cclk_period -ignore_clock_latency -from $storage -to $read_word
        set_false_path -hold -from $storage -to $read_word
    }
}
set_propagated_clock [all_clocks]
