# ==========================================================================
# crevasse_hca.func.sdc  crevasse_hca function mode constraints
# ==========================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------
set cclk_period  892.857
set lclk_period  3125.0
set txclk_period 1562.5

create_clock -name cclk  -period $cclk_period  [get_ports cclk]
create_clock -name txclk -period $txclk_period [get_ports txclk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lclk$lane -period $lclk_period [get_ports lclk$lane]
}

set_clock_uncertainty -setup 26.79  [get_clocks cclk]
set_clock_uncertainty -setup 46.875 [get_clocks txclk]
set_clock_uncertainty -setup 93.75  [get_clocks lclk*]
set_clock_uncertainty -hold  10.0   [all_clocks]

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
# Function mode selects the functional clock at every root multiplexer and
# holds every reset synchronizer in use.
set_case_analysis 0 [get_ports scan_mode]

# Function mode holds scan enable low, so every scan flop takes its D
# input. A flow that wants the shift paths in its hold repair sets
# scan_enable_free before reading this file.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------
# Command interface (cclk, west edge)
# ------------------------------------------------------------------------
set cclk_reference [at_mean_arrival cclk]
set_input_delay  {*}$cclk_reference -max 450.0 [get_ports {cmd_data* cmd_valid}]
set_input_delay  {*}$cclk_reference -min   0.0 [get_ports {cmd_data* cmd_valid}]
set_output_delay {*}$cclk_reference -max 400.0 [get_ports cmd_ready]
set_output_delay {*}$cclk_reference -min   0.0 [get_ports cmd_ready]

# ------------------------------------------------------------------------
# Scan ports (west edge)
# ------------------------------------------------------------------------
# Each scan port is timed on the clock of its chain. Every lane gives its
# fourth chain to its lclk and the top gives its last chain to txclk, and
# the rest run on cclk. The ports carry no function in this mode and the
# chains end anywhere on the die, so they take only a token 50 ps outside.
set scan_clocks {}
foreach lane {0 1 2 3 4 5 6 7} {
  foreach chain {0 1 2 3} {
    dict set scan_clocks [expr {4 * $lane + $chain}] [expr {$chain == 3 ? "lclk$lane" : "cclk"}]
  }
}
foreach chain {32 33 34} { dict set scan_clocks $chain cclk }
dict set scan_clocks 35 txclk
dict for {chain clock} $scan_clocks {
  set reference [at_mean_arrival $clock]
  set_input_delay  {*}$reference -max 50.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$reference -min  0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max 50.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min  0.0 [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------
# Link interfaces (lclk0 to lclk7, north and south edges)
# ------------------------------------------------------------------------
foreach lane {0 1 2 3 4 5 6 7} {
  set lclk_reference [at_mean_arrival lclk$lane]
  set links [get_ports "link${lane}_data* link${lane}_valid"]
  set_input_delay {*}$lclk_reference -max 1560.0 $links
  set_input_delay {*}$lclk_reference -min    0.0 $links
}

# ------------------------------------------------------------------------
# Output interface (txclk, east edge)
# ------------------------------------------------------------------------
set txclk_reference [at_mean_arrival txclk]
set_output_delay {*}$txclk_reference -max 620.0 [get_ports {out_data* out_valid}]
set_output_delay {*}$txclk_reference -min   0.0 [get_ports {out_data* out_valid}]
set_input_delay  {*}$txclk_reference -max 860.0 [get_ports out_ready]
set_input_delay  {*}$txclk_reference -min   0.0 [get_ports out_ready]

# ------------------------------------------------------------------------
# Output FIFO crossing (cclk and txclk)
# ------------------------------------------------------------------------
# The Gray pointers and the storage read behind them cross between cclk and
# txclk through two-flop synchronizers. The bound of one cclk period keeps
# the pointer bits within one change of each other, and the synchronizers
# leave no hold check to make.
set_max_delay $cclk_period -ignore_clock_latency -from [get_clocks cclk]  -to [get_clocks txclk]
set_max_delay $cclk_period -ignore_clock_latency -from [get_clocks txclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk]  -to [get_clocks txclk]
set_false_path -hold -from [get_clocks txclk] -to [get_clocks cclk]

# ------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------
# Every reset is asynchronous and enters two-flop synchronizers, at the top
# and in the lanes. The bound keeps the release within one period of the
# fastest capturing clock.
set resets [get_ports {cclk_rst_n txclk_rst_n lclk*_rst_n}]
set_max_delay $cclk_period -ignore_clock_latency -from $resets
# A synchronizer samples the reset at any phase, so there is no hold check.
set_false_path -hold -from $resets
