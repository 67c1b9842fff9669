# ==========================================================================
# crevasse_hca.toml  sign-off configuration of the top level
# ==========================================================================

include = "signoff/crevasse_hca.limits.toml"
design  = "designs/crevasse_hca.json"

# The top holds eight lanes and a flat GDS of every level, so each tool's
# time-out is stretched.
patience = 4

# The layout's folder: the flow's own by default, or a copy of one stage's
# outputs (signoff run ... -D top_build=FOLDER) while the flow goes on.
[vars]
top_build = "build/crevasse_hca"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"

# The top's Liberty views for the chip (make handoff) are committed in
# views/ (make views); each fresh build must give the same figures.
[[rebuilt]]
committed = "views/crevasse_hca_*.lib"
built     = "$top_build/handoff/crevasse_hca_*.lib"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/crevasse_hca.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crevasse_hca.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"                # no function in this mode, a token budget
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[timing.port]]
name      = "*"                     # tester at sclk, scan and held functional ports alike
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# --------------------------------------------------------------------------
# Hardened lane and memories
# --------------------------------------------------------------------------

# The lane's abstract and timing views are written from its final layout
# and extracted wires (make lane-views), one corner a session, and its GDS
# and report come from its own run.
[[macro]]
name   = "hca_lane"
lef    = "build/hca_lane/handoff/hca_lane.lef"
gds    = "build/hca_lane/6_final.gds"
lib    = { slow = "build/hca_lane/handoff/hca_lane_slow.lib", typical = "build/hca_lane/handoff/hca_lane_typical.lib", fast = "build/hca_lane/handoff/hca_lane_fast.lib" }
report = "build/signoff/hca_lane/report.json"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The lane's memories are named here too, since the top is checked with
# the lane's RTL in place.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's four chains are swapped and stitched in the placement flow"

# --------------------------------------------------------------------------
# Output FIFO crossings
# --------------------------------------------------------------------------
# The crossings are searched in the final netlist, so these entries are
# judged only once the top is routed. Synthesis names each synchronizer's
# last stage after its output (sync_out).

[[crossing]]
scheme   = "synchroniser"
from     = ["u_event.u_fifo.write_gray"]
gated_by = ["u_event.tx_rst_late_n", "u_event.u_fifo.read_req", "u_event.u_fifo.u_write_req_sync.sync_out"]
reason   = "write pointer in Gray code into txclk, cleared only in the clear step, three cclk cycles after the write request, when the read side holds"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_event.u_fifo.read_gray"]
gated_by = ["u_cclk_reset.rst_last_n", "u_event.u_fifo.write_clear"]
reason   = "sent pointer in Gray code into cclk, cleared while the write side is held"

[[crossing]]
scheme = "synchroniser"
from   = ["u_event.u_fifo.write_req", "u_event.u_fifo.write_clear"]
reason = "write side reset request and pointer clear into txclk, levels held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_event.u_fifo.read_req", "u_event.u_fifo.read_clear"]
reason = "read side reset request and pointer clear into cclk_aon, levels held until answered"

[[crossing]]
scheme = "qualified"
from   = ["u_event.u_fifo.storage"]
reason = "an entry is read on txclk only after the synchronized write pointer covers it"

# --------------------------------------------------------------------------
# Reset crossings
# --------------------------------------------------------------------------

# Each lane takes the raw cclk and lclk resets at its pins and releases
# them through two flops of its own, which the lane's sign-off checks.
[[crossing]]
scheme = "other"
from   = ["cclk_rst_n", "lclk*_rst_n"]
to     = ["u_lane*.cclk_rst_n", "u_lane*.lclk_rst_n"]
modes  = ["func"]
reason = "raw resets into the lanes, each released by the lane's own two-flop synchronizer"

# txclk_rst_n itself gates out_valid and the out_ready seen by the txclk
# logic, so that no word is offered or counted as sent from the first edge
# of a txclk reset (plan section 4.8).
[[crossing]]
scheme = "other"
from   = ["txclk_rst_n"]
to     = ["u_event.u_tx.*", "u_event.u_fifo.fetch_ptr*", "u_event.u_fifo.sent_ptr*", "u_event.u_fifo.read_gray*"]
modes  = ["func"]
reason = "raw txclk reset on the output's load and sent terms; a flop that takes the falling edge differently from its neighbours is cleared by the synchronized reset two edges later, and read_gray, which holds through the reset, moves in one bit"

[[crossing]]
scheme = "reset"
from   = ["cclk_rst_n", "txclk_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through two flops on cclk and txclk"

# Shift mode is not searched for crossings, so the reset bypass of
# scan_mode needs no entry of its own.

# --------------------------------------------------------------------------
# Bump feed
# --------------------------------------------------------------------------

# Bumps of each rail stand on a 50 um grid, VDD and VSS half a pitch apart,
# and feed the M9 straps under their 16 um pads (flow/top/bumps.tcl).
[power]
sources.VDD = [
  ["M9", 23.080, 19.000],
  ["M9", 23.080, 25.000],
  ["M9", 23.080, 31.000],
  ["M9", 31.080, 19.000],
  ["M9", 31.080, 25.000],
  ["M9", 31.080, 31.000],
  ["M9", 23.080, 69.000],
  ["M9", 23.080, 75.000],
  ["M9", 23.080, 81.000],
  ["M9", 31.080, 69.000],
  ["M9", 31.080, 75.000],
  ["M9", 31.080, 81.000],
  ["M9", 23.080, 119.000],
  ["M9", 23.080, 125.000],
  ["M9", 23.080, 131.000],
  ["M9", 31.080, 119.000],
  ["M9", 31.080, 125.000],
  ["M9", 31.080, 131.000],
  ["M9", 23.080, 169.000],
  ["M9", 23.080, 175.000],
  ["M9", 23.080, 181.000],
  ["M9", 31.080, 169.000],
  ["M9", 31.080, 175.000],
  ["M9", 31.080, 181.000],
  ["M9", 23.080, 219.000],
  ["M9", 23.080, 225.000],
  ["M9", 23.080, 231.000],
  ["M9", 31.080, 219.000],
  ["M9", 31.080, 225.000],
  ["M9", 31.080, 231.000],
  ["M9", 71.080, 19.000],
  ["M9", 71.080, 25.000],
  ["M9", 71.080, 31.000],
  ["M9", 79.080, 19.000],
  ["M9", 79.080, 25.000],
  ["M9", 79.080, 31.000],
  ["M9", 71.080, 69.000],
  ["M9", 71.080, 75.000],
  ["M9", 71.080, 81.000],
  ["M9", 79.080, 69.000],
  ["M9", 79.080, 75.000],
  ["M9", 79.080, 81.000],
  ["M9", 71.080, 119.000],
  ["M9", 71.080, 125.000],
  ["M9", 71.080, 131.000],
  ["M9", 79.080, 119.000],
  ["M9", 79.080, 125.000],
  ["M9", 79.080, 131.000],
  ["M9", 71.080, 169.000],
  ["M9", 71.080, 175.000],
  ["M9", 71.080, 181.000],
  ["M9", 79.080, 169.000],
  ["M9", 79.080, 175.000],
  ["M9", 79.080, 181.000],
  ["M9", 71.080, 219.000],
  ["M9", 71.080, 225.000],
  ["M9", 71.080, 231.000],
  ["M9", 79.080, 219.000],
  ["M9", 79.080, 225.000],
  ["M9", 79.080, 231.000],
  ["M9", 119.080, 19.000],
  ["M9", 119.080, 25.000],
  ["M9", 119.080, 31.000],
  ["M9", 127.080, 19.000],
  ["M9", 127.080, 25.000],
  ["M9", 127.080, 31.000],
  ["M9", 119.080, 69.000],
  ["M9", 119.080, 75.000],
  ["M9", 119.080, 81.000],
  ["M9", 127.080, 69.000],
  ["M9", 127.080, 75.000],
  ["M9", 127.080, 81.000],
  ["M9", 119.080, 119.000],
  ["M9", 119.080, 125.000],
  ["M9", 119.080, 131.000],
  ["M9", 127.080, 119.000],
  ["M9", 127.080, 125.000],
  ["M9", 127.080, 131.000],
  ["M9", 119.080, 169.000],
  ["M9", 119.080, 175.000],
  ["M9", 119.080, 181.000],
  ["M9", 127.080, 169.000],
  ["M9", 127.080, 175.000],
  ["M9", 127.080, 181.000],
  ["M9", 119.080, 219.000],
  ["M9", 119.080, 225.000],
  ["M9", 119.080, 231.000],
  ["M9", 127.080, 219.000],
  ["M9", 127.080, 225.000],
  ["M9", 127.080, 231.000],
  ["M9", 167.080, 19.000],
  ["M9", 167.080, 25.000],
  ["M9", 167.080, 31.000],
  ["M9", 175.080, 19.000],
  ["M9", 175.080, 25.000],
  ["M9", 175.080, 31.000],
  ["M9", 167.080, 69.000],
  ["M9", 167.080, 75.000],
  ["M9", 167.080, 81.000],
  ["M9", 175.080, 69.000],
  ["M9", 175.080, 75.000],
  ["M9", 175.080, 81.000],
  ["M9", 167.080, 119.000],
  ["M9", 167.080, 125.000],
  ["M9", 167.080, 131.000],
  ["M9", 175.080, 119.000],
  ["M9", 175.080, 125.000],
  ["M9", 175.080, 131.000],
  ["M9", 167.080, 169.000],
  ["M9", 167.080, 175.000],
  ["M9", 167.080, 181.000],
  ["M9", 175.080, 169.000],
  ["M9", 175.080, 175.000],
  ["M9", 175.080, 181.000],
  ["M9", 167.080, 219.000],
  ["M9", 167.080, 225.000],
  ["M9", 167.080, 231.000],
  ["M9", 175.080, 219.000],
  ["M9", 175.080, 225.000],
  ["M9", 175.080, 231.000],
  ["M9", 223.080, 19.000],
  ["M9", 223.080, 25.000],
  ["M9", 223.080, 31.000],
  ["M9", 231.080, 19.000],
  ["M9", 231.080, 25.000],
  ["M9", 231.080, 31.000],
  ["M9", 223.080, 69.000],
  ["M9", 223.080, 75.000],
  ["M9", 223.080, 81.000],
  ["M9", 231.080, 69.000],
  ["M9", 231.080, 75.000],
  ["M9", 231.080, 81.000],
  ["M9", 223.080, 119.000],
  ["M9", 223.080, 125.000],
  ["M9", 223.080, 131.000],
  ["M9", 231.080, 119.000],
  ["M9", 231.080, 125.000],
  ["M9", 231.080, 131.000],
  ["M9", 223.080, 169.000],
  ["M9", 223.080, 175.000],
  ["M9", 223.080, 181.000],
  ["M9", 231.080, 169.000],
  ["M9", 231.080, 175.000],
  ["M9", 231.080, 181.000],
  ["M9", 223.080, 219.000],
  ["M9", 223.080, 225.000],
  ["M9", 223.080, 231.000],
  ["M9", 231.080, 219.000],
  ["M9", 231.080, 225.000],
  ["M9", 231.080, 231.000],
  ["M9", 271.080, 19.000],
  ["M9", 271.080, 25.000],
  ["M9", 271.080, 31.000],
  ["M9", 279.080, 19.000],
  ["M9", 279.080, 25.000],
  ["M9", 279.080, 31.000],
  ["M9", 271.080, 69.000],
  ["M9", 271.080, 75.000],
  ["M9", 271.080, 81.000],
  ["M9", 279.080, 69.000],
  ["M9", 279.080, 75.000],
  ["M9", 279.080, 81.000],
  ["M9", 271.080, 119.000],
  ["M9", 271.080, 125.000],
  ["M9", 271.080, 131.000],
  ["M9", 279.080, 119.000],
  ["M9", 279.080, 125.000],
  ["M9", 279.080, 131.000],
  ["M9", 271.080, 169.000],
  ["M9", 271.080, 175.000],
  ["M9", 271.080, 181.000],
  ["M9", 279.080, 169.000],
  ["M9", 279.080, 175.000],
  ["M9", 279.080, 181.000],
  ["M9", 271.080, 219.000],
  ["M9", 271.080, 225.000],
  ["M9", 271.080, 231.000],
  ["M9", 279.080, 219.000],
  ["M9", 279.080, 225.000],
  ["M9", 279.080, 231.000],
  ["M9", 319.080, 19.000],
  ["M9", 319.080, 25.000],
  ["M9", 319.080, 31.000],
  ["M9", 327.080, 19.000],
  ["M9", 327.080, 25.000],
  ["M9", 327.080, 31.000],
  ["M9", 319.080, 69.000],
  ["M9", 319.080, 75.000],
  ["M9", 319.080, 81.000],
  ["M9", 327.080, 69.000],
  ["M9", 327.080, 75.000],
  ["M9", 327.080, 81.000],
  ["M9", 319.080, 119.000],
  ["M9", 319.080, 125.000],
  ["M9", 319.080, 131.000],
  ["M9", 327.080, 119.000],
  ["M9", 327.080, 125.000],
  ["M9", 327.080, 131.000],
  ["M9", 319.080, 169.000],
  ["M9", 319.080, 175.000],
  ["M9", 319.080, 181.000],
  ["M9", 327.080, 169.000],
  ["M9", 327.080, 175.000],
  ["M9", 327.080, 181.000],
  ["M9", 319.080, 219.000],
  ["M9", 319.080, 225.000],
  ["M9", 319.080, 231.000],
  ["M9", 327.080, 219.000],
  ["M9", 327.080, 225.000],
  ["M9", 327.080, 231.000],
  ["M9", 367.080, 19.000],
  ["M9", 367.080, 25.000],
  ["M9", 367.080, 31.000],
  ["M9", 375.080, 19.000],
  ["M9", 375.080, 25.000],
  ["M9", 375.080, 31.000],
  ["M9", 367.080, 69.000],
  ["M9", 367.080, 75.000],
  ["M9", 367.080, 81.000],
  ["M9", 375.080, 69.000],
  ["M9", 375.080, 75.000],
  ["M9", 375.080, 81.000],
  ["M9", 367.080, 119.000],
  ["M9", 367.080, 125.000],
  ["M9", 367.080, 131.000],
  ["M9", 375.080, 119.000],
  ["M9", 375.080, 125.000],
  ["M9", 375.080, 131.000],
  ["M9", 367.080, 169.000],
  ["M9", 367.080, 175.000],
  ["M9", 367.080, 181.000],
  ["M9", 375.080, 169.000],
  ["M9", 375.080, 175.000],
  ["M9", 375.080, 181.000],
  ["M9", 367.080, 219.000],
  ["M9", 367.080, 225.000],
  ["M9", 367.080, 231.000],
  ["M9", 375.080, 219.000],
  ["M9", 375.080, 225.000],
  ["M9", 375.080, 231.000],
  ["M9", 423.080, 19.000],
  ["M9", 423.080, 25.000],
  ["M9", 423.080, 31.000],
  ["M9", 431.080, 19.000],
  ["M9", 431.080, 25.000],
  ["M9", 431.080, 31.000],
  ["M9", 423.080, 69.000],
  ["M9", 423.080, 75.000],
  ["M9", 423.080, 81.000],
  ["M9", 431.080, 69.000],
  ["M9", 431.080, 75.000],
  ["M9", 431.080, 81.000],
  ["M9", 423.080, 119.000],
  ["M9", 423.080, 125.000],
  ["M9", 423.080, 131.000],
  ["M9", 431.080, 119.000],
  ["M9", 431.080, 125.000],
  ["M9", 431.080, 131.000],
  ["M9", 423.080, 169.000],
  ["M9", 423.080, 175.000],
  ["M9", 423.080, 181.000],
  ["M9", 431.080, 169.000],
  ["M9", 431.080, 175.000],
  ["M9", 431.080, 181.000],
  ["M9", 423.080, 219.000],
  ["M9", 423.080, 225.000],
  ["M9", 423.080, 231.000],
  ["M9", 431.080, 219.000],
  ["M9", 431.080, 225.000],
  ["M9", 431.080, 231.000],
  ["M9", 471.080, 19.000],
  ["M9", 471.080, 25.000],
  ["M9", 471.080, 31.000],
  ["M9", 479.080, 19.000],
  ["M9", 479.080, 25.000],
  ["M9", 479.080, 31.000],
  ["M9", 471.080, 69.000],
  ["M9", 471.080, 75.000],
  ["M9", 471.080, 81.000],
  ["M9", 479.080, 69.000],
  ["M9", 479.080, 75.000],
  ["M9", 479.080, 81.000],
  ["M9", 471.080, 119.000],
  ["M9", 471.080, 125.000],
  ["M9", 471.080, 131.000],
  ["M9", 479.080, 119.000],
  ["M9", 479.080, 125.000],
  ["M9", 479.080, 131.000],
  ["M9", 471.080, 169.000],
  ["M9", 471.080, 175.000],
  ["M9", 471.080, 181.000],
  ["M9", 479.080, 169.000],
  ["M9", 479.080, 175.000],
  ["M9", 479.080, 181.000],
  ["M9", 471.080, 219.000],
  ["M9", 471.080, 225.000],
  ["M9", 471.080, 231.000],
  ["M9", 479.080, 219.000],
  ["M9", 479.080, 225.000],
  ["M9", 479.080, 231.000],
  ["M9", 519.080, 19.000],
  ["M9", 519.080, 25.000],
  ["M9", 519.080, 31.000],
  ["M9", 527.080, 19.000],
  ["M9", 527.080, 25.000],
  ["M9", 527.080, 31.000],
  ["M9", 519.080, 69.000],
  ["M9", 519.080, 75.000],
  ["M9", 519.080, 81.000],
  ["M9", 527.080, 69.000],
  ["M9", 527.080, 75.000],
  ["M9", 527.080, 81.000],
  ["M9", 519.080, 119.000],
  ["M9", 519.080, 125.000],
  ["M9", 519.080, 131.000],
  ["M9", 527.080, 119.000],
  ["M9", 527.080, 125.000],
  ["M9", 527.080, 131.000],
  ["M9", 519.080, 169.000],
  ["M9", 519.080, 175.000],
  ["M9", 519.080, 181.000],
  ["M9", 527.080, 169.000],
  ["M9", 527.080, 175.000],
  ["M9", 527.080, 181.000],
  ["M9", 519.080, 219.000],
  ["M9", 519.080, 225.000],
  ["M9", 519.080, 231.000],
  ["M9", 527.080, 219.000],
  ["M9", 527.080, 225.000],
  ["M9", 527.080, 231.000],
  ["M9", 567.080, 19.000],
  ["M9", 567.080, 25.000],
  ["M9", 567.080, 31.000],
  ["M9", 575.080, 19.000],
  ["M9", 575.080, 25.000],
  ["M9", 575.080, 31.000],
  ["M9", 567.080, 69.000],
  ["M9", 567.080, 75.000],
  ["M9", 567.080, 81.000],
  ["M9", 575.080, 69.000],
  ["M9", 575.080, 75.000],
  ["M9", 575.080, 81.000],
  ["M9", 567.080, 119.000],
  ["M9", 567.080, 125.000],
  ["M9", 567.080, 131.000],
  ["M9", 575.080, 119.000],
  ["M9", 575.080, 125.000],
  ["M9", 575.080, 131.000],
  ["M9", 567.080, 169.000],
  ["M9", 567.080, 175.000],
  ["M9", 567.080, 181.000],
  ["M9", 575.080, 169.000],
  ["M9", 575.080, 175.000],
  ["M9", 575.080, 181.000],
  ["M9", 567.080, 219.000],
  ["M9", 567.080, 225.000],
  ["M9", 567.080, 231.000],
  ["M9", 575.080, 219.000],
  ["M9", 575.080, 225.000],
  ["M9", 575.080, 231.000],
  ["M9", 623.080, 19.000],
  ["M9", 623.080, 25.000],
  ["M9", 623.080, 31.000],
  ["M9", 631.080, 19.000],
  ["M9", 631.080, 25.000],
  ["M9", 631.080, 31.000],
  ["M9", 623.080, 69.000],
  ["M9", 623.080, 75.000],
  ["M9", 623.080, 81.000],
  ["M9", 631.080, 69.000],
  ["M9", 631.080, 75.000],
  ["M9", 631.080, 81.000],
  ["M9", 623.080, 119.000],
  ["M9", 623.080, 125.000],
  ["M9", 623.080, 131.000],
  ["M9", 631.080, 119.000],
  ["M9", 631.080, 125.000],
  ["M9", 631.080, 131.000],
  ["M9", 623.080, 169.000],
  ["M9", 623.080, 175.000],
  ["M9", 623.080, 181.000],
  ["M9", 631.080, 169.000],
  ["M9", 631.080, 175.000],
  ["M9", 631.080, 181.000],
  ["M9", 623.080, 219.000],
  ["M9", 623.080, 225.000],
  ["M9", 623.080, 231.000],
  ["M9", 631.080, 219.000],
  ["M9", 631.080, 225.000],
  ["M9", 631.080, 231.000],
  ["M9", 671.080, 19.000],
  ["M9", 671.080, 25.000],
  ["M9", 671.080, 31.000],
  ["M9", 679.080, 19.000],
  ["M9", 679.080, 25.000],
  ["M9", 679.080, 31.000],
  ["M9", 671.080, 69.000],
  ["M9", 671.080, 75.000],
  ["M9", 671.080, 81.000],
  ["M9", 679.080, 69.000],
  ["M9", 679.080, 75.000],
  ["M9", 679.080, 81.000],
  ["M9", 671.080, 119.000],
  ["M9", 671.080, 125.000],
  ["M9", 671.080, 131.000],
  ["M9", 679.080, 119.000],
  ["M9", 679.080, 125.000],
  ["M9", 679.080, 131.000],
  ["M9", 671.080, 169.000],
  ["M9", 671.080, 175.000],
  ["M9", 671.080, 181.000],
  ["M9", 679.080, 169.000],
  ["M9", 679.080, 175.000],
  ["M9", 679.080, 181.000],
  ["M9", 671.080, 219.000],
  ["M9", 671.080, 225.000],
  ["M9", 671.080, 231.000],
  ["M9", 679.080, 219.000],
  ["M9", 679.080, 225.000],
  ["M9", 679.080, 231.000]
]
sources.VSS = [
  ["M9", 43.080, 44.000],
  ["M9", 43.080, 50.000],
  ["M9", 43.080, 56.000],
  ["M9", 51.080, 44.000],
  ["M9", 51.080, 50.000],
  ["M9", 51.080, 56.000],
  ["M9", 43.080, 94.000],
  ["M9", 43.080, 100.000],
  ["M9", 43.080, 106.000],
  ["M9", 51.080, 94.000],
  ["M9", 51.080, 100.000],
  ["M9", 51.080, 106.000],
  ["M9", 43.080, 144.000],
  ["M9", 43.080, 150.000],
  ["M9", 43.080, 156.000],
  ["M9", 51.080, 144.000],
  ["M9", 51.080, 150.000],
  ["M9", 51.080, 156.000],
  ["M9", 43.080, 194.000],
  ["M9", 43.080, 200.000],
  ["M9", 43.080, 206.000],
  ["M9", 51.080, 194.000],
  ["M9", 51.080, 200.000],
  ["M9", 51.080, 206.000],
  ["M9", 43.080, 244.000],
  ["M9", 43.080, 250.000],
  ["M9", 43.080, 256.000],
  ["M9", 51.080, 244.000],
  ["M9", 51.080, 250.000],
  ["M9", 51.080, 256.000],
  ["M9", 99.080, 44.000],
  ["M9", 99.080, 50.000],
  ["M9", 99.080, 56.000],
  ["M9", 107.080, 44.000],
  ["M9", 107.080, 50.000],
  ["M9", 107.080, 56.000],
  ["M9", 99.080, 94.000],
  ["M9", 99.080, 100.000],
  ["M9", 99.080, 106.000],
  ["M9", 107.080, 94.000],
  ["M9", 107.080, 100.000],
  ["M9", 107.080, 106.000],
  ["M9", 99.080, 144.000],
  ["M9", 99.080, 150.000],
  ["M9", 99.080, 156.000],
  ["M9", 107.080, 144.000],
  ["M9", 107.080, 150.000],
  ["M9", 107.080, 156.000],
  ["M9", 99.080, 194.000],
  ["M9", 99.080, 200.000],
  ["M9", 99.080, 206.000],
  ["M9", 107.080, 194.000],
  ["M9", 107.080, 200.000],
  ["M9", 107.080, 206.000],
  ["M9", 99.080, 244.000],
  ["M9", 99.080, 250.000],
  ["M9", 99.080, 256.000],
  ["M9", 107.080, 244.000],
  ["M9", 107.080, 250.000],
  ["M9", 107.080, 256.000],
  ["M9", 147.080, 44.000],
  ["M9", 147.080, 50.000],
  ["M9", 147.080, 56.000],
  ["M9", 155.080, 44.000],
  ["M9", 155.080, 50.000],
  ["M9", 155.080, 56.000],
  ["M9", 147.080, 94.000],
  ["M9", 147.080, 100.000],
  ["M9", 147.080, 106.000],
  ["M9", 155.080, 94.000],
  ["M9", 155.080, 100.000],
  ["M9", 155.080, 106.000],
  ["M9", 147.080, 144.000],
  ["M9", 147.080, 150.000],
  ["M9", 147.080, 156.000],
  ["M9", 155.080, 144.000],
  ["M9", 155.080, 150.000],
  ["M9", 155.080, 156.000],
  ["M9", 147.080, 194.000],
  ["M9", 147.080, 200.000],
  ["M9", 147.080, 206.000],
  ["M9", 155.080, 194.000],
  ["M9", 155.080, 200.000],
  ["M9", 155.080, 206.000],
  ["M9", 147.080, 244.000],
  ["M9", 147.080, 250.000],
  ["M9", 147.080, 256.000],
  ["M9", 155.080, 244.000],
  ["M9", 155.080, 250.000],
  ["M9", 155.080, 256.000],
  ["M9", 195.080, 44.000],
  ["M9", 195.080, 50.000],
  ["M9", 195.080, 56.000],
  ["M9", 203.080, 44.000],
  ["M9", 203.080, 50.000],
  ["M9", 203.080, 56.000],
  ["M9", 195.080, 94.000],
  ["M9", 195.080, 100.000],
  ["M9", 195.080, 106.000],
  ["M9", 203.080, 94.000],
  ["M9", 203.080, 100.000],
  ["M9", 203.080, 106.000],
  ["M9", 195.080, 144.000],
  ["M9", 195.080, 150.000],
  ["M9", 195.080, 156.000],
  ["M9", 203.080, 144.000],
  ["M9", 203.080, 150.000],
  ["M9", 203.080, 156.000],
  ["M9", 195.080, 194.000],
  ["M9", 195.080, 200.000],
  ["M9", 195.080, 206.000],
  ["M9", 203.080, 194.000],
  ["M9", 203.080, 200.000],
  ["M9", 203.080, 206.000],
  ["M9", 195.080, 244.000],
  ["M9", 195.080, 250.000],
  ["M9", 195.080, 256.000],
  ["M9", 203.080, 244.000],
  ["M9", 203.080, 250.000],
  ["M9", 203.080, 256.000],
  ["M9", 243.080, 44.000],
  ["M9", 243.080, 50.000],
  ["M9", 243.080, 56.000],
  ["M9", 251.080, 44.000],
  ["M9", 251.080, 50.000],
  ["M9", 251.080, 56.000],
  ["M9", 243.080, 94.000],
  ["M9", 243.080, 100.000],
  ["M9", 243.080, 106.000],
  ["M9", 251.080, 94.000],
  ["M9", 251.080, 100.000],
  ["M9", 251.080, 106.000],
  ["M9", 243.080, 144.000],
  ["M9", 243.080, 150.000],
  ["M9", 243.080, 156.000],
  ["M9", 251.080, 144.000],
  ["M9", 251.080, 150.000],
  ["M9", 251.080, 156.000],
  ["M9", 243.080, 194.000],
  ["M9", 243.080, 200.000],
  ["M9", 243.080, 206.000],
  ["M9", 251.080, 194.000],
  ["M9", 251.080, 200.000],
  ["M9", 251.080, 206.000],
  ["M9", 243.080, 244.000],
  ["M9", 243.080, 250.000],
  ["M9", 243.080, 256.000],
  ["M9", 251.080, 244.000],
  ["M9", 251.080, 250.000],
  ["M9", 251.080, 256.000],
  ["M9", 299.080, 44.000],
  ["M9", 299.080, 50.000],
  ["M9", 299.080, 56.000],
  ["M9", 307.080, 44.000],
  ["M9", 307.080, 50.000],
  ["M9", 307.080, 56.000],
  ["M9", 299.080, 94.000],
  ["M9", 299.080, 100.000],
  ["M9", 299.080, 106.000],
  ["M9", 307.080, 94.000],
  ["M9", 307.080, 100.000],
  ["M9", 307.080, 106.000],
  ["M9", 299.080, 144.000],
  ["M9", 299.080, 150.000],
  ["M9", 299.080, 156.000],
  ["M9", 307.080, 144.000],
  ["M9", 307.080, 150.000],
  ["M9", 307.080, 156.000],
  ["M9", 299.080, 194.000],
  ["M9", 299.080, 200.000],
  ["M9", 299.080, 206.000],
  ["M9", 307.080, 194.000],
  ["M9", 307.080, 200.000],
  ["M9", 307.080, 206.000],
  ["M9", 299.080, 244.000],
  ["M9", 299.080, 250.000],
  ["M9", 299.080, 256.000],
  ["M9", 307.080, 244.000],
  ["M9", 307.080, 250.000],
  ["M9", 307.080, 256.000],
  ["M9", 347.080, 44.000],
  ["M9", 347.080, 50.000],
  ["M9", 347.080, 56.000],
  ["M9", 355.080, 44.000],
  ["M9", 355.080, 50.000],
  ["M9", 355.080, 56.000],
  ["M9", 347.080, 94.000],
  ["M9", 347.080, 100.000],
  ["M9", 347.080, 106.000],
  ["M9", 355.080, 94.000],
  ["M9", 355.080, 100.000],
  ["M9", 355.080, 106.000],
  ["M9", 347.080, 144.000],
  ["M9", 347.080, 150.000],
  ["M9", 347.080, 156.000],
  ["M9", 355.080, 144.000],
  ["M9", 355.080, 150.000],
  ["M9", 355.080, 156.000],
  ["M9", 347.080, 194.000],
  ["M9", 347.080, 200.000],
  ["M9", 347.080, 206.000],
  ["M9", 355.080, 194.000],
  ["M9", 355.080, 200.000],
  ["M9", 355.080, 206.000],
  ["M9", 347.080, 244.000],
  ["M9", 347.080, 250.000],
  ["M9", 347.080, 256.000],
  ["M9", 355.080, 244.000],
  ["M9", 355.080, 250.000],
  ["M9", 355.080, 256.000],
  ["M9", 395.080, 44.000],
  ["M9", 395.080, 50.000],
  ["M9", 395.080, 56.000],
  ["M9", 403.080, 44.000],
  ["M9", 403.080, 50.000],
  ["M9", 403.080, 56.000],
  ["M9", 395.080, 94.000],
  ["M9", 395.080, 100.000],
  ["M9", 395.080, 106.000],
  ["M9", 403.080, 94.000],
  ["M9", 403.080, 100.000],
  ["M9", 403.080, 106.000],
  ["M9", 395.080, 144.000],
  ["M9", 395.080, 150.000],
  ["M9", 395.080, 156.000],
  ["M9", 403.080, 144.000],
  ["M9", 403.080, 150.000],
  ["M9", 403.080, 156.000],
  ["M9", 395.080, 194.000],
  ["M9", 395.080, 200.000],
  ["M9", 395.080, 206.000],
  ["M9", 403.080, 194.000],
  ["M9", 403.080, 200.000],
  ["M9", 403.080, 206.000],
  ["M9", 395.080, 244.000],
  ["M9", 395.080, 250.000],
  ["M9", 395.080, 256.000],
  ["M9", 403.080, 244.000],
  ["M9", 403.080, 250.000],
  ["M9", 403.080, 256.000],
  ["M9", 443.080, 44.000],
  ["M9", 443.080, 50.000],
  ["M9", 443.080, 56.000],
  ["M9", 451.080, 44.000],
  ["M9", 451.080, 50.000],
  ["M9", 451.080, 56.000],
  ["M9", 443.080, 94.000],
  ["M9", 443.080, 100.000],
  ["M9", 443.080, 106.000],
  ["M9", 451.080, 94.000],
  ["M9", 451.080, 100.000],
  ["M9", 451.080, 106.000],
  ["M9", 443.080, 144.000],
  ["M9", 443.080, 150.000],
  ["M9", 443.080, 156.000],
  ["M9", 451.080, 144.000],
  ["M9", 451.080, 150.000],
  ["M9", 451.080, 156.000],
  ["M9", 443.080, 194.000],
  ["M9", 443.080, 200.000],
  ["M9", 443.080, 206.000],
  ["M9", 451.080, 194.000],
  ["M9", 451.080, 200.000],
  ["M9", 451.080, 206.000],
  ["M9", 443.080, 244.000],
  ["M9", 443.080, 250.000],
  ["M9", 443.080, 256.000],
  ["M9", 451.080, 244.000],
  ["M9", 451.080, 250.000],
  ["M9", 451.080, 256.000],
  ["M9", 499.080, 44.000],
  ["M9", 499.080, 50.000],
  ["M9", 499.080, 56.000],
  ["M9", 507.080, 44.000],
  ["M9", 507.080, 50.000],
  ["M9", 507.080, 56.000],
  ["M9", 499.080, 94.000],
  ["M9", 499.080, 100.000],
  ["M9", 499.080, 106.000],
  ["M9", 507.080, 94.000],
  ["M9", 507.080, 100.000],
  ["M9", 507.080, 106.000],
  ["M9", 499.080, 144.000],
  ["M9", 499.080, 150.000],
  ["M9", 499.080, 156.000],
  ["M9", 507.080, 144.000],
  ["M9", 507.080, 150.000],
  ["M9", 507.080, 156.000],
  ["M9", 499.080, 194.000],
  ["M9", 499.080, 200.000],
  ["M9", 499.080, 206.000],
  ["M9", 507.080, 194.000],
  ["M9", 507.080, 200.000],
  ["M9", 507.080, 206.000],
  ["M9", 499.080, 244.000],
  ["M9", 499.080, 250.000],
  ["M9", 499.080, 256.000],
  ["M9", 507.080, 244.000],
  ["M9", 507.080, 250.000],
  ["M9", 507.080, 256.000],
  ["M9", 547.080, 44.000],
  ["M9", 547.080, 50.000],
  ["M9", 547.080, 56.000],
  ["M9", 555.080, 44.000],
  ["M9", 555.080, 50.000],
  ["M9", 555.080, 56.000],
  ["M9", 547.080, 94.000],
  ["M9", 547.080, 100.000],
  ["M9", 547.080, 106.000],
  ["M9", 555.080, 94.000],
  ["M9", 555.080, 100.000],
  ["M9", 555.080, 106.000],
  ["M9", 547.080, 144.000],
  ["M9", 547.080, 150.000],
  ["M9", 547.080, 156.000],
  ["M9", 555.080, 144.000],
  ["M9", 555.080, 150.000],
  ["M9", 555.080, 156.000],
  ["M9", 547.080, 194.000],
  ["M9", 547.080, 200.000],
  ["M9", 547.080, 206.000],
  ["M9", 555.080, 194.000],
  ["M9", 555.080, 200.000],
  ["M9", 555.080, 206.000],
  ["M9", 547.080, 244.000],
  ["M9", 547.080, 250.000],
  ["M9", 547.080, 256.000],
  ["M9", 555.080, 244.000],
  ["M9", 555.080, 250.000],
  ["M9", 555.080, 256.000],
  ["M9", 595.080, 44.000],
  ["M9", 595.080, 50.000],
  ["M9", 595.080, 56.000],
  ["M9", 603.080, 44.000],
  ["M9", 603.080, 50.000],
  ["M9", 603.080, 56.000],
  ["M9", 595.080, 94.000],
  ["M9", 595.080, 100.000],
  ["M9", 595.080, 106.000],
  ["M9", 603.080, 94.000],
  ["M9", 603.080, 100.000],
  ["M9", 603.080, 106.000],
  ["M9", 595.080, 144.000],
  ["M9", 595.080, 150.000],
  ["M9", 595.080, 156.000],
  ["M9", 603.080, 144.000],
  ["M9", 603.080, 150.000],
  ["M9", 603.080, 156.000],
  ["M9", 595.080, 194.000],
  ["M9", 595.080, 200.000],
  ["M9", 595.080, 206.000],
  ["M9", 603.080, 194.000],
  ["M9", 603.080, 200.000],
  ["M9", 603.080, 206.000],
  ["M9", 595.080, 244.000],
  ["M9", 595.080, 250.000],
  ["M9", 595.080, 256.000],
  ["M9", 603.080, 244.000],
  ["M9", 603.080, 250.000],
  ["M9", 603.080, 256.000],
  ["M9", 643.080, 44.000],
  ["M9", 643.080, 50.000],
  ["M9", 643.080, 56.000],
  ["M9", 651.080, 44.000],
  ["M9", 651.080, 50.000],
  ["M9", 651.080, 56.000],
  ["M9", 643.080, 94.000],
  ["M9", 643.080, 100.000],
  ["M9", 643.080, 106.000],
  ["M9", 651.080, 94.000],
  ["M9", 651.080, 100.000],
  ["M9", 651.080, 106.000],
  ["M9", 643.080, 144.000],
  ["M9", 643.080, 150.000],
  ["M9", 643.080, 156.000],
  ["M9", 651.080, 144.000],
  ["M9", 651.080, 150.000],
  ["M9", 651.080, 156.000],
  ["M9", 643.080, 194.000],
  ["M9", 643.080, 200.000],
  ["M9", 643.080, 206.000],
  ["M9", 651.080, 194.000],
  ["M9", 651.080, 200.000],
  ["M9", 651.080, 206.000],
  ["M9", 643.080, 244.000],
  ["M9", 643.080, 250.000],
  ["M9", 643.080, 256.000],
  ["M9", 651.080, 244.000],
  ["M9", 651.080, 250.000],
  ["M9", 651.080, 256.000],
  ["M9", 699.080, 44.000],
  ["M9", 699.080, 50.000],
  ["M9", 699.080, 56.000],
  ["M9", 707.080, 44.000],
  ["M9", 707.080, 50.000],
  ["M9", 707.080, 56.000],
  ["M9", 699.080, 94.000],
  ["M9", 699.080, 100.000],
  ["M9", 699.080, 106.000],
  ["M9", 707.080, 94.000],
  ["M9", 707.080, 100.000],
  ["M9", 707.080, 106.000],
  ["M9", 699.080, 144.000],
  ["M9", 699.080, 150.000],
  ["M9", 699.080, 156.000],
  ["M9", 707.080, 144.000],
  ["M9", 707.080, 150.000],
  ["M9", 707.080, 156.000],
  ["M9", 699.080, 194.000],
  ["M9", 699.080, 200.000],
  ["M9", 699.080, 206.000],
  ["M9", 707.080, 194.000],
  ["M9", 707.080, 200.000],
  ["M9", 707.080, 206.000],
  ["M9", 699.080, 244.000],
  ["M9", 699.080, 250.000],
  ["M9", 699.080, 256.000],
  ["M9", 707.080, 244.000],
  ["M9", 707.080, 250.000],
  ["M9", 707.080, 256.000]
]

