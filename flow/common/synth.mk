# ==========================================================================
# synth.mk  ORFS synthesis settings shared by every level
# ==========================================================================

# Kit and corner
# SLVT is left to timing repair: mapped by ABC it took 38% of the lane's
# cells against the 32% limit.
export PLATFORM                = asap7
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT

# Front end
# The RTL carries concurrent assertions, which only slang reads. ORFS
# passes --ignore-assertions to it.
export SYNTH_HDL_FRONTEND      = slang

# Mapping
# The stock adder map (FAx1, HAxp5) and the internal ABC pass of synth
# leave deep carry chains, so both are dropped and the speed script maps.
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# Hierarchy
# Modules are kept through mapping so that cell names carry their unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Reports
export SKIP_REPORT_METRICS     = 1
