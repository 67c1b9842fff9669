# ==========================================================================
# setup.tcl  hca_lane settings and views for every stage
# ==========================================================================

set project_root $::env(PROJECT_ROOT)
set build_dir    $::env(LANE_BUILD)
set report_dir   $build_dir/reports
set view_dir     $build_dir/views
set design_name  hca_lane
set macro_names  {fakeram_256x64 fakeregfile_128x64}
file mkdir $report_dir

source $project_root/flow/common/platform.tcl

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------
set target_utilization  0.52
# Growth from the scan netlist to routing: 2.1% on the layout of
# runs/make_signoff_2.rst (6,456.3 um2 of scan netlist cells, 6,590 um2 of
# routed cells at 51.04%), taken with a margin.
set routed_growth       0.025
set die_area_limit      16500
set aspect_ratio        1.5
set core_margin_x       0.432
set core_margin_y       0.540
set width_step          0.432
set height_step         0.540
set site_name           asap7sc7p5t

# ------------------------------------------------------------------------
# Macros, taps and grid
# ------------------------------------------------------------------------
set macro_halo          2.0
set tap_distance        25
set tap_master          TAPCELL_ASAP7_75t_L
set strap_pitch_m3      10.8
set strap_pitch_m5      5.4

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------
set link_pins   {lclk lclk_rst_n link_valid link_data*}
set clock_pins  {cclk_aon cclk cclk_rst_n}
set west_pins   {scan_mode scan_en scan_in* scan_out* cfg_valid cfg_write cfg_addr*
                 cfg_wdata* cfg_rdata* cfg_done region_req close_tag*}
set east_pins   {clu_ready clu_valid clu_data* done_tag* trunc_valid trunc_tag*}
set pin_gap     0.288

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------
set scan_enable_port scan_en
set scan_in_ports    {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports   {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_sync_first  {*sync_meta* *rst_meta_n*}
# cclk_aon is cclk on a second pin, so its flops share the cclk chains.
set scan_clock_domain {cclk_aon cclk}

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------
set place_density       0.60
set max_routing_layer   M5

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set memory_clock_pins    {clk wclk rclk}
set memory_clock_buffer  BUFx12f_ASAP7_75t_L
set aon_delay_buffer     BUFx2_ASAP7_75t_L
set hold_margin          5.0
set route_setup_margin  15.0

# Stage database with timing views
set func_sdc $project_root/constraints/hca_lane.func.sdc
if {[info exists ::env(LANE_FUNC_SDC)]} { set func_sdc $::env(LANE_FUNC_SDC) }

# In shift mode sclk reaches every pin as one clock, so the ECO gives
# cclk_aon the same -60/+60 ps window as source latency on the pin, as the
# function-mode constraints give it on their cclk_aon clock.
set pin_offset 60.0

proc pin_window {} {
    global pin_offset
    set_clock_latency -source -early [expr {-$pin_offset}] [get_ports cclk_aon]
    set_clock_latency -source -late  $pin_offset [get_ports cclk_aon]
}

proc open_stage {db} {
    global func_sdc
    read_db $db
    read_sdc $func_sdc
    set_wire_models
}
