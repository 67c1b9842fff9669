# ==========================================================================
# hca_lane.toml  lane partition sign-off configuration
# ==========================================================================

include = "signoff/hca_lane.limits.toml"
design  = "designs/hca_lane.json"

[vars]
lane_build = "build/hca_lane"

[files]
synth = "$lane_build/1_synth.v"
odb   = "$lane_build/6_final.odb"
gds   = "$lane_build/6_final.gds"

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
