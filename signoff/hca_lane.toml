# ==========================================================================
# hca_lane.toml  lane partition sign-off configuration
# ==========================================================================

include = "signoff/hca_lane.limits.toml"
design  = "designs/hca_lane.json"

# cclk_aon is cclk over a second trunk of the top, with the same edges.
related_clocks = [["cclk", "cclk_aon"]]

[vars]
lane_build = "build/hca_lane"

[files]
synth = "$lane_build/1_synth.v"
odb   = "$lane_build/6_final.odb"
gds   = "$lane_build/6_final.gds"

# The Liberty views that the top is built and signed off with are committed
# in views/ (make views); each fresh build must give the same figures.
[[rebuilt]]
committed = "views/hca_lane_*.lib"
built     = "$lane_build/handoff/hca_lane_*.lib"

# The always-on pin's clock takes the limits of cclk.
[[timing.clock]]
name           = "cclk_aon"
modes          = ["func"]
period_ns      = 0.892857
uncertainty_ns = [0.010, 0.02679]

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hca_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hca_lane.shift.sdc"]

# ------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The top's packet buffer is simulated with the lane in the top's testbench.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ------------------------------------------------------------------------
# Port budgets, from the top floorplan
# ------------------------------------------------------------------------
[[timing.port]]
name     = "link_*"                 # 1.56 ns at the top's link port, plus its buffer
modes    = ["func"]
input_ns = [0.030, 1.600]

[[timing.port]]
name     = "cfg_*"                  # command unit at the west end of the spine
modes    = ["func"]
input_ns  = [0.030, 0.400]
output_ns = [0.000, 0.400]

[[timing.port]]
name     = "close_tag*"             # bunch counter at the west end
modes    = ["func"]
input_ns = [0.030, 0.400]

[[timing.port]]
name      = "region_req"            # region control beside the cclk root
modes     = ["func"]
output_ns = [0.000, 0.400]

[[timing.port]]
name      = "trunc_*"
modes     = ["func"]
output_ns = [0.000, 0.400]

[[timing.port]]
name      = "done_tag*"             # compared in the merge node before its register
modes     = ["func"]
output_ns = [0.000, 0.300]

[[timing.port]]
name      = "clu_*"                 # merge node beside the lane
modes     = ["func"]
input_ns  = [0.030, 0.200]
output_ns = [0.000, 0.200]

[[timing.port]]
name      = "scan_*"                # static in function mode, west end budget
modes     = ["func"]
input_ns  = [0.030, 0.400]
output_ns = [0.000, 0.400]

[[timing.port]]
name      = "*"                     # shift: tester on the top's west edge
modes     = ["shift"]
input_ns  = [0.030, 3.000]
output_ns = [0.000, 3.000]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells and stitched on the placed database"

# ------------------------------------------------------------------------
# Link FIFO crossings
# ------------------------------------------------------------------------
# Synthesis merges the top bit of each Gray pointer with the same bit of
# its binary count, so that register is named beside the pointer.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_link_fifo.wr_gray", "u_link_fifo.wr_bin[4]"]
gated_by = ["u_region_reset.reset_pending", "u_link_fifo.rd_request", "u_link_fifo.rd_arm",
            "u_link_fifo.u_wr_request_sync.sync_last", "u_link_fifo.u_wr_request_sync.sync_out"]
reason   = "write pointer in Gray code into cclk_aon, cleared while the read side is held"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_link_fifo.rd_gray", "u_link_fifo.rd_bin[4]"]
gated_by = ["u_lclk_reset_sync.rst_last_n", "u_link_fifo.reset_tail", "u_link_fifo.wr_request",
            "u_link_fifo.wr_arm", "u_link_fifo.u_rd_request_sync.sync_last",
            "u_link_fifo.u_rd_request_sync.sync_out"]
reason   = "read pointer in Gray code into lclk, cleared while the write side is held"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.wr_request", "u_link_fifo.wr_ack"]
reason = "write side reset request and acknowledgement, levels held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.rd_request", "u_link_fifo.rd_ack"]
reason = "read side reset request and acknowledgement, levels held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.lane_enable"]
reason = "lane enable level into the write side"

[[crossing]]
scheme = "qualified"
from   = ["u_link_fifo.storage"]
to     = ["u_link_fifo.word"]
reason = "a word is read only after the synchronized write pointer covers it"

# ------------------------------------------------------------------------
# Reset crossings
# ------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["cclk_rst_n", "lclk_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through two flops on cclk_aon and lclk"

# Shift mode is not searched for crossings, so the reset bypass of
# scan_mode needs no entry of its own.

# ------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
          "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "reserved bits of every lane register; the command unit forwards the whole 32-bit write word"
