# ==========================================================================
# lane.mk  hca_lane synthesis, floorplan and placement stages
# ==========================================================================

include flow/common/orfs.mk

NUM_CORES      ?= 4
LANE_BUILD     ?= build/hca_lane
LANE_FLOW       = flow/lane
LANE_SOURCES    = $(wildcard rtl/common/*.v rtl/lane/*.v)
LANE_SDC        = constraints/hca_lane.func.sdc
LANE_SETUP      = $(LANE_FLOW)/setup.tcl flow/common/platform.tcl
LANE_EARLY_IN  ?= $(LANE_BUILD)/3_3_place.odb
LANE_EARLY_OUT ?= $(LANE_BUILD)/signoff_early
LANE_CHECK_DB  ?= $(LANE_BUILD)/3_3_place.odb

# $(call lane_stage,SCRIPT): one openroad session on the previous database
lane_stage = mkdir -p $(LANE_BUILD)/logs && \
	PROJECT_ROOT=$(CURDIR) LANE_BUILD=$(abspath $(LANE_BUILD)) \
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(LANE_FLOW)/$(1).tcl \
	> $(LANE_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(LANE_BUILD)/logs/$(1).log; exit 1; }

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-early lane-check lane-check-failures lane-clean

lane-synth:     $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_5_pin_place.odb
lane-place:     $(LANE_BUILD)/3_3_place.odb
lane-cts:       $(LANE_BUILD)/4_2_cts_repair.odb

# ------------------------------------------------------------------------
# Synthesis in ORFS
# ------------------------------------------------------------------------
$(LANE_BUILD)/1_synth.v: $(LANE_SOURCES) $(LANE_SDC) $(LANE_FLOW)/config.mk flow/common/synth.mk
	mkdir -p $(LANE_BUILD)/logs
	TMPDIR=/tmp $(call orfs_synth,$(LANE_FLOW)/config.mk,$(LANE_BUILD)/orfs,) \
		> $(LANE_BUILD)/logs/synth.log 2>&1 || { tail -30 $(LANE_BUILD)/logs/synth.log; exit 1; }
	cp $(LANE_BUILD)/orfs/results/asap7/hca_lane/base/1_2_yosys.v $@
	cp $(LANE_BUILD)/orfs/reports/asap7/hca_lane/base/synth_stat.txt $(LANE_BUILD)/logs/synth_stat.txt

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------
$(LANE_BUILD)/2_1_floorplan.odb: $(LANE_BUILD)/1_synth.v $(LANE_FLOW)/floorplan.tcl flow/common/scan_swap.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call lane_stage,floorplan)

$(LANE_BUILD)/2_2_macro_place.odb: $(LANE_BUILD)/2_1_floorplan.odb $(LANE_FLOW)/macro_place.tcl
	$(call lane_stage,macro_place)

$(LANE_BUILD)/2_3_tapcell.odb: $(LANE_BUILD)/2_2_macro_place.odb $(LANE_FLOW)/tapcell.tcl
	$(call lane_stage,tapcell)

$(LANE_BUILD)/2_4_pdn.odb: $(LANE_BUILD)/2_3_tapcell.odb $(LANE_FLOW)/pdn.tcl
	$(call lane_stage,pdn)

$(LANE_BUILD)/2_5_pin_place.odb: $(LANE_BUILD)/2_4_pdn.odb $(LANE_FLOW)/pin_place.tcl
	$(call lane_stage,pin_place)

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------
$(LANE_BUILD)/3_1_global_place.odb: $(LANE_BUILD)/2_5_pin_place.odb $(LANE_FLOW)/global_place.tcl
	$(call lane_stage,global_place)

$(LANE_BUILD)/3_2_scan_stitch.odb: $(LANE_BUILD)/3_1_global_place.odb $(LANE_FLOW)/scan_stitch.tcl flow/common/scan_stitch.tcl
	$(call lane_stage,scan_stitch)

$(LANE_BUILD)/3_3_place.odb: $(LANE_BUILD)/3_2_scan_stitch.odb $(LANE_FLOW)/detail_place.tcl $(LANE_FLOW)/report.tcl
	$(call lane_stage,detail_place)

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------
$(LANE_BUILD)/4_1_cts.odb: $(LANE_BUILD)/3_3_place.odb $(LANE_FLOW)/cts.tcl
	$(call lane_stage,cts)

$(LANE_BUILD)/4_2_cts_repair.odb: $(LANE_BUILD)/4_1_cts.odb $(LANE_FLOW)/cts_repair.tcl
	$(call lane_stage,cts_repair)

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------
lane-early: $(LANE_EARLY_IN)
	signoff run signoff/hca_lane.toml --early $< -j $(NUM_CORES) --out $(LANE_EARLY_OUT)

# Global placement leaves cells inside the macro halos until they are
# legalized, so the keep-out check needs the detailed placement.
lane-check: $(LANE_CHECK_DB)
	PROJECT_ROOT=$(CURDIR) LANE_BUILD=$(abspath $(LANE_BUILD)) CHECK_DB=$(abspath $<) \
		openroad -threads $(NUM_CORES) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Copies of the placement, each with one fault, must each fail the check.
lane-check-failures: $(LANE_CHECK_DB)
	FLOORPLAN_JOBS=$(NUM_CORES) tests/checks/floorplan_inputs $< $(LANE_BUILD)/floorplan_inputs

lane-clean:
	rm -rf $(LANE_BUILD)
