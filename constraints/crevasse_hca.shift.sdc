# ==========================================================================
# crevasse_hca.shift.sdc  crevasse_hca scan shift mode constraints
# ==========================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------
# sclk reaches every register through the scan multiplexers at the cclk,
# lclk and txclk roots, and through every clock gate held open by scan_en.
set sclk_period 10000.0
create_clock -name sclk -period $sclk_period [get_ports sclk]

set_clock_uncertainty -setup 300.0 [get_clocks sclk]
set_clock_uncertainty -hold   10.0 [get_clocks sclk]

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The packet buffer banks have a typical view only, so they take a wider
# derate.
set banks [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $banks
set_timing_derate -cell_delay -late  1.10 $banks

# The lanes' timing views hold no derate, since write_timing_model sets
# the lane's derates aside, so the lanes take the 5% here like every cell.

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------
# Shift mode selects sclk at every root multiplexer and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan enable high, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------
# Scan ports (sclk, west edge)
# ------------------------------------------------------------------------
set sclk_reference [at_mean_arrival sclk]
set_input_delay  {*}$sclk_reference -max 3000.0 [get_ports scan_in*]
set_input_delay  {*}$sclk_reference -min    0.0 [get_ports scan_in*]
set_output_delay {*}$sclk_reference -max 3000.0 [get_ports scan_out*]
set_output_delay {*}$sclk_reference -min    0.0 [get_ports scan_out*]

# ------------------------------------------------------------------------
# Functional ports in shift (sclk)
# ------------------------------------------------------------------------
# The tester holds the functional inputs and ignores the outputs while it
# shifts, so they get the scan ports' budgets only to keep every path timed.
set data_inputs [get_ports {cmd_data* cmd_valid link* out_ready}]
set_input_delay  {*}$sclk_reference -max 3000.0 $data_inputs
set_input_delay  {*}$sclk_reference -min    0.0 $data_inputs
set data_outputs [get_ports {cmd_ready out_data* out_valid}]
set_output_delay {*}$sclk_reference -max 3000.0 $data_outputs
set_output_delay {*}$sclk_reference -min    0.0 $data_outputs

# ------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------
# The reset synchronizers are bypassed by scan_mode, so each reset reaches
# its registers directly. The bound keeps it within half a shift cycle.
set resets [get_ports {cclk_rst_n txclk_rst_n lclk*_rst_n}]
set_max_delay [expr {$sclk_period / 2}] -ignore_clock_latency -from $resets
# The tester holds the resets steady while it shifts, so there is no hold
# check.
set_false_path -hold -from $resets
