# crevasse_hca: targets of the top level, from the specification
kind  = "block"
kit   = "asap7"
cells = 56000                      # ceiling: twice the top's corrected estimate of 27,600 synthesized cells

[limits]
size_ratio  = 1.0                  # the ceiling above is absolute
ir_drop_pct = 2.0                  # top's share of the 3% rail budget; each lane keeps 1%

[routing]
top_layer = "M7"

[power]
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 5.0     # packet buffer, per macro

# Clocks
[[timing.clock]]
name           = "cclk"
modes          = ["func"]
period_ns      = 0.892857          # 1.12 GHz
uncertainty_ns = [0.010, 0.02679]  # hold 10 ps, setup 3% of the period

[[timing.clock]]
name           = "lclk*"
modes          = ["func"]
period_ns      = 3.125             # 320 MHz, one per uplink
uncertainty_ns = [0.010, 0.09375]

[[timing.clock]]
name           = "txclk"
modes          = ["func"]
period_ns      = 1.5625            # 640 MHz
uncertainty_ns = [0.010, 0.046875]

[[timing.clock]]
name           = "sclk"
modes          = ["shift"]
period_ns      = 10.0              # 100 MHz, scan shift only
uncertainty_ns = [0.010, 0.300]

# Port budgets, functional mode
[[timing.port]]
name     = "link*"                 # uplinks, north and south edges, on lclk0-7
modes    = ["func"]
input_ns = [0.0, 1.56]

[[timing.port]]
name     = "out_ready"             # output stream, east edge, on txclk
modes    = ["func"]
input_ns = [0.0, 0.86]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.62]

[[timing.port]]
name      = "cmd_ready"            # command stream, west edge, on cclk
modes     = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name     = "cmd_*"
modes    = ["func"]
input_ns = [0.0, 0.45]

# Drive and load at every port, every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: hits accepted per core cycle by each lane with its link FIFO backlogged
[[goal]]
figure = "bench_hits_per_cycle"
min    = 1.0

# Outline at RTL freeze: lanes at 52% utilization, channels of 12 um at most
[[goal]]
figure = "die_area_um2"
max    = 196000
