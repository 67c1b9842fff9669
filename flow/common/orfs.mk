# ==========================================================================
# orfs.mk  calling ORFS synthesis from the project Makefile
# ==========================================================================

# The flow's Tcl reads the platform from FLOW_HOME, so make passes it on.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin and must never be mapped.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# $(call orfs_synth,CONFIG,WORK_HOME,EXTRA)
# ORFS runs serially: under a parallel make two of its Yosys steps wrote
# the same memory dump at once and the top's synthesis failed to read it.
orfs_synth = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	PROJECT_ROOT=$(CURDIR) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	NUM_CORES=$(NUM_CORES) $(3) synth
