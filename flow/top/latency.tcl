# ==========================================================================
# latency.tcl  planned cclk insertion before the tree is built
# ==========================================================================

# Until the tree exists, the plan's insertion stands in as ideal latency:
# 540 ps at every register and bank, 110 ps at the regional gates' clock
# pins and 320 ps at the lanes' clock pins, whose views add the lane's own
# 220 ps. Port delays then count from the same 540 ps, as the mean arrival
# of the built tree will give them.
# A latency on a pin holds for the clock network beyond it, so the gates'
# outputs are set back to 540 ps.
set gates [get_cells -filter "ref_name =~ ICG*" *]
set_clock_latency 540.0 [get_clocks cclk]
set_clock_latency 110.0 [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
set_clock_latency 540.0 [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
set_clock_latency 320.0 [get_pins {u_lane*/cclk u_lane*/cclk_aon}]

# Each lclk reaches its lane pin through about 100 ps of the top's own tree,
# and the lane's registers 220 ps later, where the link ports' delays count
# from.
set_clock_latency 320.0 [get_clocks lclk*]
set_clock_latency 100.0 [get_pins u_lane*/lclk]
