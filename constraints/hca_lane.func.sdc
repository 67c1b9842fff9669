# ==========================================================================
# hca_lane.func.sdc  hca_lane function mode constraints
# ==========================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------
# cclk reaches the lane twice, gated on cclk and free running on cclk_aon.
# The two pins come over separate trunks of the top, so cclk_aon is a clock
# of its own with the same edges, and its source latency spans the window
# in which it may arrive against cclk (60 ps either way at every corner).
set cclk_period 892.857
set lclk_period 3125.0
set pin_offset  60.0
create_clock -name cclk     -period $cclk_period [get_ports cclk]
create_clock -name cclk_aon -period $cclk_period [get_ports cclk_aon]
create_clock -name lclk     -period $lclk_period [get_ports lclk]
set_clock_latency -source -early [expr {-$pin_offset}] [get_clocks cclk_aon]
set_clock_latency -source -late  $pin_offset           [get_clocks cclk_aon]

set_clock_uncertainty -setup 26.79 [get_clocks {cclk cclk_aon}]
set_clock_uncertainty -hold  10.0  [get_clocks {cclk cclk_aon}]
set_clock_uncertainty -setup 93.75 [get_clocks lclk]
set_clock_uncertainty -hold  10.0  [get_clocks lclk]

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so they take a wider derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------
# Function mode holds the test mode low, so reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# Function mode holds scan enable low. A flow that wants the shift paths
# in its hold repair sets scan_enable_free before reading this file.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------
# Link interface (lclk)
# ------------------------------------------------------------------------
# 1560 ps at the top's link port, plus its port buffer and the short wire
# to the lane's link edge on the die edge.
set lclk_reference [at_mean_arrival lclk]
set_input_delay {*}$lclk_reference -max 1600.0 [get_ports {link_data* link_valid}]
set_input_delay {*}$lclk_reference -min   30.0 [get_ports {link_data* link_valid}]

# ------------------------------------------------------------------------
# Spine interface (cclk)
# ------------------------------------------------------------------------
# The budgets are derived from the top floorplan in the specification,
# section 8.4. Signals to and from the west end of the spine cross up to
# 500 um of repeated wire, and those of the merge node beside the lane up
# to 100 um.
set cclk_reference [at_mean_arrival cclk]

# Command unit and bunch counter at the west end
set west_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* close_tag*}]
set_input_delay {*}$cclk_reference -max 400.0 $west_inputs
set_input_delay {*}$cclk_reference -min  30.0 $west_inputs

set west_outputs [get_ports {cfg_rdata* cfg_done region_req trunc_tag* trunc_valid}]
set_output_delay {*}$cclk_reference -max 400.0 $west_outputs
set_output_delay {*}$cclk_reference -min   0.0 $west_outputs

# Merge node beside the lane
set_input_delay {*}$cclk_reference -max 200.0 [get_ports clu_ready]
set_input_delay {*}$cclk_reference -min  30.0 [get_ports clu_ready]

set_output_delay {*}$cclk_reference -max 200.0 [get_ports {clu_data* clu_valid}]
set_output_delay {*}$cclk_reference -min   0.0 [get_ports {clu_data* clu_valid}]

# The node compares both lanes' done tags before its register.
set_output_delay {*}$cclk_reference -max 300.0 [get_ports done_tag*]
set_output_delay {*}$cclk_reference -min   0.0 [get_ports done_tag*]

# ------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------
# Nothing moves on them in function mode, but they stay timed. The
# stitcher gives the cclk chains the low ports and the lclk chain the last.
set cclk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set cclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$cclk_reference -max 400.0 $cclk_scan_in
set_input_delay  {*}$cclk_reference -min  30.0 $cclk_scan_in
set_output_delay {*}$cclk_reference -max 400.0 $cclk_scan_out
set_output_delay {*}$cclk_reference -min   0.0 $cclk_scan_out

set_input_delay  {*}$lclk_reference -max 400.0 [get_ports {scan_in[3]}]
set_input_delay  {*}$lclk_reference -min  30.0 [get_ports {scan_in[3]}]
set_output_delay {*}$lclk_reference -max 400.0 [get_ports {scan_out[3]}]
set_output_delay {*}$lclk_reference -min   0.0 [get_ports {scan_out[3]}]

# ------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------
# Both resets are asynchronous and enter two-flop synchronizers. The bound
# keeps the release within one period of the fastest capturing clock.
set_max_delay $cclk_period -ignore_clock_latency -from [get_ports {cclk_rst_n lclk_rst_n}]
# A synchronizer samples the reset at any phase, so there is no hold check.
set_false_path -hold -from [get_ports {cclk_rst_n lclk_rst_n}]

# ------------------------------------------------------------------------
# Link FIFO crossings (lclk and cclk)
# ------------------------------------------------------------------------
# Each crossing is bounded to one cclk period, the shorter of the two, so a
# Gray pointer or handshake reaches its synchronizer within a cycle of the
# faster clock and no two pointer bits are a cycle apart.
set into_cclk [get_cells {u_link_fifo/u_wr_gray_sync/sync_meta*
                          u_link_fifo/u_wr_request_sync/sync_meta*
                          u_link_fifo/u_wr_ack_sync/sync_meta*}]
set into_lclk [get_cells {u_link_fifo/u_rd_gray_sync/sync_meta*
                          u_link_fifo/u_rd_request_sync/sync_meta*
                          u_link_fifo/u_rd_ack_sync/sync_meta*
                          u_link_fifo/u_enable_sync/sync_meta*}]

# Write pointer and write-side handshakes enter cclk_aon synchronizers.
set_max_delay $cclk_period -ignore_clock_latency -from [get_clocks lclk] -to $into_cclk
# Their first stage samples at any phase, so there is no hold check.
set_false_path -hold -from [get_clocks lclk] -to $into_cclk

# Read pointer, read-side handshakes and the lane enable enter lclk synchronizers.
set_max_delay $cclk_period -ignore_clock_latency -from [get_clocks {cclk cclk_aon}] -to $into_lclk
# Their first stage samples at any phase, so there is no hold check.
set_false_path -hold -from [get_clocks {cclk cclk_aon}] -to $into_lclk

# A storage word is read only two synchronizer cycles after the pointer
# that covers it, so its bound needs no more than the pointer's.
set storage [get_cells u_link_fifo/storage*]
set read_word [get_cells {u_link_fifo/word[*}]
set_max_delay $cclk_period -ignore_clock_latency -from $storage -to $read_word
# The word is stable long before the read, so there is no hold check.
set_false_path -hold -from $storage -to $read_word
