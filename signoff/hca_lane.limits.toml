# hca_lane: targets of the lane partition, from the specification
kind  = "block"
kit   = "asap7"
cells = 95000                      # ceiling: twice the lane's corrected estimate of 47,300 synthesized cells

[limits]
size_ratio  = 1.0                  # the ceiling above is absolute
ir_drop_pct = 1.0                  # lane's share of the 3% rail budget; the top keeps 2%

[routing]
top_layer = "M5"

[power]
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64     = 3.0  # row label memories, per macro
macro_mw.fakeregfile_128x64 = 2.0  # open-cluster table

# Clocks
[[timing.clock]]
name           = "cclk"
modes          = ["func"]
period_ns      = 0.892857          # 1.12 GHz, regional and always-on pins alike
uncertainty_ns = [0.010, 0.02679]  # hold 10 ps, setup 3% of the period

[[timing.clock]]
name           = "lclk"
modes          = ["func"]
period_ns      = 3.125             # 320 MHz
uncertainty_ns = [0.010, 0.09375]

[[timing.clock]]
name           = "sclk"
modes          = ["shift"]
period_ns      = 10.0              # 100 MHz, scan shift only
uncertainty_ns = [0.010, 0.300]

# Outline at RTL freeze: the lane's cells, taps and macros at 52% of a 3:2 core
[[goal]]
figure = "die_area_um2"
max    = 16500
