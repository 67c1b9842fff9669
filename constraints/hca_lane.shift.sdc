# ==========================================================================
# hca_lane.shift.sdc  hca_lane scan shift constraints
# ==========================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------
# The top's root multiplexers put sclk on every lane clock pin.
set sclk_period 10000.0
create_clock -name sclk -period $sclk_period [get_ports {cclk cclk_aon lclk}]

set_clock_uncertainty -setup 300.0 [get_clocks sclk]
set_clock_uncertainty -hold  10.0  [get_clocks sclk]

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
# Shift mode holds test mode and scan enable high, so every flop shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------
# Scan ports (sclk)
# ------------------------------------------------------------------------
# The test controller at the top's west edge drives and samples the
# chains through the spine, a third of the shift period each way.
set sclk_reference [at_mean_arrival sclk]
set_input_delay  {*}$sclk_reference -max 3000.0 [get_ports scan_in*]
set_input_delay  {*}$sclk_reference -min   30.0 [get_ports scan_in*]
set_output_delay {*}$sclk_reference -max 3000.0 [get_ports scan_out*]
set_output_delay {*}$sclk_reference -min    0.0 [get_ports scan_out*]

# ------------------------------------------------------------------------
# Functional ports (sclk)
# ------------------------------------------------------------------------
# The tester holds them, and both resets are released through the scan
# bypass, but they still reach the memory pins and region_req.
set held_inputs  [get_ports {link_data* link_valid lclk_rst_n cclk_rst_n clu_ready close_tag*
                             cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set held_outputs [get_ports {clu_data* clu_valid done_tag* trunc_tag* trunc_valid
                             cfg_rdata* cfg_done region_req}]
set_input_delay  {*}$sclk_reference -max 3000.0 $held_inputs
set_input_delay  {*}$sclk_reference -min   30.0 $held_inputs
set_output_delay {*}$sclk_reference -max 3000.0 $held_outputs
set_output_delay {*}$sclk_reference -min    0.0 $held_outputs
