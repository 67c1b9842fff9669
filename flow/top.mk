# ==========================================================================
# top.mk  crevasse_hca synthesis, floorplan and placement stages
# ==========================================================================

include flow/common/orfs.mk
include flow/common/gds.mk

NUM_CORES      ?= 4
TOP_BUILD      ?= build/crevasse_hca
TOP_FLOW        = flow/top
TOP_SOURCES     = $(wildcard rtl/common/*.v rtl/top/*.v)
TOP_SDC         = constraints/crevasse_hca.func.sdc
TOP_SETUP       = $(TOP_FLOW)/load.tcl $(TOP_FLOW)/latency.tcl flow/common/platform.tcl $(TOP_SDC)
TOP_EARLY_IN   ?= $(TOP_BUILD)/3_3_place.odb
TOP_EARLY_OUT  ?= $(TOP_BUILD)/signoff_early

# Lane views come from the lane's placed database.
LANE_VIEW_ODB  ?= build/hca_lane/4_1_cts.odb
LANE_CLOCK_REPORT ?= build/hca_lane/reports/cts.txt
TOP_VIEWS       = $(TOP_BUILD)/views
TOP_LANE_VIEWS  = $(TOP_VIEWS)/hca_lane.lef $(TOP_VIEWS)/hca_lane_slow.lib \
                  $(TOP_VIEWS)/hca_lane_typical.lib $(TOP_VIEWS)/hca_lane_fast.lib

# $(call top_stage,SCRIPT,INPUT[,VIEWS]): one openroad session on the previous
# database, with the lane views of TOP_VIEWS or of the folder VIEWS
top_stage = mkdir -p $(TOP_BUILD)/logs && \
	PROJECT_ROOT=$(CURDIR) TOP_BUILD=$(abspath $(TOP_BUILD)) \
	LANE_LEF=$(abspath $(or $(3),$(TOP_VIEWS))/hca_lane.lef) \
	LANE_LIB_SLOW=$(abspath $(or $(3),$(TOP_VIEWS))/hca_lane_slow.lib) \
	LANE_LIB_FAST=$(abspath $(or $(3),$(TOP_VIEWS))/hca_lane_fast.lib) \
	TOP_NETLIST=$(abspath $(TOP_BUILD)/1_synth.v) LOAD_ODB=$(abspath $(2)) \
	LANE_CLOCK_REPORT=$(abspath $(LANE_CLOCK_REPORT)) \
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(TOP_FLOW)/$(1).tcl \
	> $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }

# The repair on the routed top reads the lanes' hand-off views, which come
# from their extracted layout.
LANE_HANDOFF_DIR = build/hca_lane/handoff

.PHONY: top-cts top-route top-eco top-final top-gds top-views top-synth top-floorplan top-power top-trunks top-global-place \
	top-scan-stitch top-place top-early top-clean

top-views:        $(TOP_LANE_VIEWS)
top-synth:        $(TOP_BUILD)/1_synth.v
top-floorplan:    $(TOP_BUILD)/2_1_floorplan.odb
top-power:        $(TOP_BUILD)/2_2_power.odb
top-trunks:       $(TOP_BUILD)/2_3_trunks.odb
top-global-place: $(TOP_BUILD)/3_1_global_place.odb
top-scan-stitch:  $(TOP_BUILD)/3_2_scan_stitch.odb
top-place:        $(TOP_BUILD)/3_3_place.odb

# ------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------
# $(call lane_view,CORNER,LOG): one session a corner, so that each view
# keeps its own clock-to-output
lane_view = mkdir -p $(TOP_BUILD)/logs && \
	LANE_VIEW_CORNER=$(1) LANE_ODB=$(abspath $<) LANE_SDC=$(CURDIR)/constraints/hca_lane.func.sdc \
	VIEW_DIR=$(abspath $(TOP_VIEWS)) openroad -threads $(NUM_CORES) -no_init -no_splash -exit \
	$(TOP_FLOW)/lane_views.tcl > $(TOP_BUILD)/logs/lane_views_$(2).log 2>&1

$(TOP_VIEWS)/hca_lane.lef $(TOP_VIEWS)/hca_lane_slow.lib &: $(LANE_VIEW_ODB) $(TOP_FLOW)/lane_views.tcl constraints/hca_lane.func.sdc
	$(call lane_view,SS,slow)

$(TOP_VIEWS)/hca_lane_typical.lib: $(LANE_VIEW_ODB) $(TOP_FLOW)/lane_views.tcl constraints/hca_lane.func.sdc
	$(call lane_view,TT,typical)

$(TOP_VIEWS)/hca_lane_fast.lib: $(LANE_VIEW_ODB) $(TOP_FLOW)/lane_views.tcl constraints/hca_lane.func.sdc
	$(call lane_view,FF,fast)

# ------------------------------------------------------------------------
# Synthesis in ORFS
# ------------------------------------------------------------------------
$(TOP_BUILD)/1_synth.v: $(TOP_SOURCES) $(TOP_SDC) $(TOP_FLOW)/config.mk flow/common/synth.mk $(TOP_LANE_VIEWS)
	mkdir -p $(TOP_BUILD)/logs
	TMPDIR=/tmp $(call orfs_synth,$(TOP_FLOW)/config.mk,$(TOP_BUILD)/orfs,\
		TOP_LANE_LEF=$(abspath $(TOP_VIEWS)/hca_lane.lef) TOP_LANE_LIB=$(abspath $(TOP_VIEWS)/hca_lane_slow.lib)) \
		> $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cp $(TOP_BUILD)/orfs/results/asap7/crevasse_hca/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/crevasse_hca/base/synth_stat.txt $(TOP_BUILD)/logs/synth_stat.txt

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_LANE_VIEWS) $(TOP_FLOW)/floorplan.tcl flow/common/scan_swap.tcl $(TOP_SETUP)
	$(call top_stage,floorplan,)

$(TOP_BUILD)/2_2_power.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/power.tcl
	$(call top_stage,power,$<)

$(TOP_BUILD)/2_3_trunks.odb: $(TOP_BUILD)/2_2_power.odb $(TOP_FLOW)/trunks.tcl
	$(call top_stage,trunks,$<)

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------
$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_3_trunks.odb $(TOP_FLOW)/global_place.tcl
	$(call top_stage,global_place,$<)

$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/3_1_global_place.odb $(TOP_FLOW)/scan_stitch.tcl flow/common/scan_stitch.tcl
	$(call top_stage,scan_stitch,$<)

$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/3_2_scan_stitch.odb $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/report.tcl
	$(call top_stage,detail_place,$<)

# ------------------------------------------------------------------------
# Clock tree, routing and fill
# ------------------------------------------------------------------------
top-cts:   $(TOP_BUILD)/4_2_cts_repair.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-trunks-drawn: $(TOP_BUILD)/5_2_trunks.odb
top-eco:   $(TOP_BUILD)/5_4_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds:   $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_3_place.odb $(TOP_FLOW)/cts.tcl
	$(call top_stage,cts,$<)

$(TOP_BUILD)/4_2_cts_repair.odb: $(TOP_BUILD)/4_1_cts.odb $(TOP_FLOW)/cts_repair.tcl
	$(call top_stage,cts_repair,$<)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/4_2_cts_repair.odb $(TOP_FLOW)/route.tcl
	$(call top_stage,route,$<)

# The regional trunks are drawn in their corridors on the routed top. The
# router first draws the connections from the cell and lane pins to the
# corridor ends, then the corridor wires are written as fixed wires and the
# router checks the whole.
$(TOP_BUILD)/5_2_trunks_route.odb: export LANE_TREE_REPORT = $(abspath $(LANE_HANDOFF_DIR)/lane_tree.log)
$(TOP_BUILD)/5_2_trunks_route.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/trunk_draw.tcl \
		$(LANE_HANDOFF_DIR)/hca_lane_slow.lib $(LANE_HANDOFF_DIR)/hca_lane_fast.lib $(LANE_HANDOFF_DIR)/lane_tree.log
	$(call top_stage,trunk_draw,$<,$(LANE_HANDOFF_DIR))

$(TOP_BUILD)/5_2_trunks.odb: $(TOP_BUILD)/5_2_trunks_route.odb $(TOP_FLOW)/trunk_wires.tcl \
		$(TOP_FLOW)/trunk_shapes.tcl $(TOP_FLOW)/trunk_report.tcl
	$(call top_stage,trunk_wires,$<,$(LANE_HANDOFF_DIR))
	$(call top_stage,trunk_report,$@,$(LANE_HANDOFF_DIR))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_trunks.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_shift.tcl \
		$(TOP_FLOW)/scan_taps.tcl $(TOP_BUILD)/trunk_corridors.tcl $(TOP_FLOW)/clock_leaves.tcl $(TOP_FLOW)/eco_common.tcl $(LANE_HANDOFF_DIR)/hca_lane_slow.lib $(LANE_HANDOFF_DIR)/hca_lane_fast.lib
	$(call top_stage,eco_shift,$<,$(LANE_HANDOFF_DIR))
	$(call top_stage,eco,$(TOP_BUILD)/5_3_eco_shift.odb,$(LANE_HANDOFF_DIR))

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/eco_common.tcl
	$(call top_stage,eco_route,$<,$(LANE_HANDOFF_DIR))

# Shift-mode hold on the routed database, with the function-mode setup
# slack of each endpoint written first from the same database. The stage
# is outside the chain to the final database (make top-eco-shift-hold
# runs it): on the rebuilt top it took shift hold from -73.4 to +15.2 ps
# at FF in the flow, but sign-off still read -70.0 ps on the FIFO pointer
# synchronizers, and its buffers on endpoints that it did not protect
# took function-mode setup from -22.8 to -133.3 ps (runs/top_eco_4.rst).
.PHONY: top-eco-shift-hold
top-eco-shift-hold: $(TOP_BUILD)/5_5_eco_shift.odb

$(TOP_BUILD)/5_5_eco_shift.odb: $(TOP_BUILD)/5_4_eco.odb $(TOP_FLOW)/eco_func_slack.tcl $(TOP_FLOW)/eco_shift_hold.tcl \
		$(TOP_FLOW)/eco_common.tcl
	$(call top_stage,eco_func_slack,$<,$(LANE_HANDOFF_DIR))
	$(call top_stage,eco_shift_hold,$<,$(LANE_HANDOFF_DIR))

# The last fixes on the routed database: trunks connected again, electrical
# repair, clock offsets at early port and capture registers, keep-out
# beside the corridor wires and covered corridor ends, with the die routed
# afresh (eco_fix.tcl gives the causes).
.PHONY: top-eco-fix
top-eco-fix: $(TOP_BUILD)/5_5_eco_fix.odb

$(TOP_BUILD)/trunk_corridors.tcl: $(TOP_BUILD)/5_2_trunks.odb $(TOP_FLOW)/trunk_corridors.tcl
	$(call top_stage,trunk_corridors,$<)

$(TOP_BUILD)/5_5_eco_fix.odb: $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/trunk_corridors.tcl $(TOP_FLOW)/eco_fix.tcl \
		$(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/trunk_shapes.tcl $(TOP_FLOW)/clock_offsets.tcl \
		$(TOP_FLOW)/clock_retap.tcl
	$(call top_stage,eco_fix,$<,$(LANE_HANDOFF_DIR))

# Flavor swaps on the final routes for the misses that the last route made
# (eco_vt.tcl): no cell moves and no wire changes.
.PHONY: top-eco-vt
top-eco-vt: $(TOP_BUILD)/5_6_eco_vt.odb

$(TOP_BUILD)/5_6_eco_vt.odb: $(TOP_BUILD)/5_5_eco_fix.odb $(TOP_FLOW)/eco_vt.tcl $(TOP_FLOW)/eco_vt_shift.tcl \
		$(TOP_FLOW)/eco_common.tcl
	$(call top_stage,eco_vt,$<,$(LANE_HANDOFF_DIR))
	$(call top_stage,eco_vt_shift,$(TOP_BUILD)/5_6_eco_vt_func.odb,$(LANE_HANDOFF_DIR))

# The last repairs on the final routes (eco_close.tcl): port registers'
# clock offsets, long wires on setup paths, early clock leaves, late
# registers' offset buffers and the scan inputs into the lanes
# (eco_close_skew.tcl), and hold, with only the changed nets routed and the
# trunks' wires kept; the routed database is written before extraction,
# which drops the router's metal patches. Then flavor swaps on the
# extracted routes: the lanes' always-on trunks (eco_close_aon.tcl),
# function-mode setup and hold (eco_close_swaps.tcl), late port registers'
# clock leaves (eco_close_ports.tcl) and shift-mode hold
# (eco_close_shift.tcl). eco_close_patches*.tcl, which drew the patches
# again on a database written after extraction, are no longer part of
# this stage.
.PHONY: top-eco-close
top-eco-close: $(TOP_BUILD)/5_7_eco_close.odb

$(TOP_BUILD)/5_7_eco_close.odb: $(TOP_BUILD)/5_6_eco_vt.odb $(TOP_FLOW)/eco_close.tcl $(TOP_FLOW)/eco_close_common.tcl \
		$(TOP_FLOW)/eco_close_skew.tcl $(TOP_FLOW)/eco_close_aon.tcl \
		$(TOP_FLOW)/eco_close_swaps.tcl $(TOP_FLOW)/eco_close_ports.tcl $(TOP_FLOW)/eco_close_shift.tcl \
		$(TOP_FLOW)/eco_close_taps.tcl $(TOP_FLOW)/eco_vt_shift.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/trunk_shapes.tcl
	$(call top_stage,eco_close,$<,$(LANE_HANDOFF_DIR))
	$(call top_stage,eco_close_swaps,$(TOP_BUILD)/5_7_eco_close_route.odb,$(LANE_HANDOFF_DIR))
	$(call top_stage,eco_close_ports,$(TOP_BUILD)/5_7_eco_close_swapped.odb,$(LANE_HANDOFF_DIR))
	$(call top_stage,eco_close_shift,$(TOP_BUILD)/5_7_eco_close_func.odb,$(LANE_HANDOFF_DIR))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_7_eco_close.odb $(TOP_FLOW)/final.tcl
	$(call top_stage,final,$<)

# The lanes' layout is the lane's own final GDS.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb build/hca_lane/6_final.gds flow/common/gds.mk
	$(call gds_merge,crevasse_hca,$(abspath $(TOP_BUILD))/6_final.def,$(abspath $@),\
		$(KIT_DIR)/lef/fakeram_256x128.lef $(abspath $(TOP_VIEWS)/hca_lane.lef),$(abspath build/hca_lane/6_final.gds))

# ------------------------------------------------------------------------
# Trunk plan table
# ------------------------------------------------------------------------
# The database and its parasitics are taken from one sign-off output, so
# that their names match. They are read as they stand and are no
# prerequisites, so the table never starts a rebuild of either level; a
# missing file fails the script. Each corner is timed twice, on the database with
# the lanes' timing views for the gate and region pins, and flat with the
# lanes' netlists for the registers behind each trunk.
TRUNK_TABLE_TOP_OUT    ?= build/signoff/crevasse_hca
TRUNK_TABLE_ODB        ?= $(TRUNK_TABLE_TOP_OUT)/layout/final.odb
TRUNK_TABLE_SPEF_SS    ?= $(TRUNK_TABLE_TOP_OUT)/parasitics/SS.spef
TRUNK_TABLE_SPEF_FF    ?= $(TRUNK_TABLE_TOP_OUT)/parasitics/FF.spef
TRUNK_TABLE_LANE_OUT   ?= build/signoff/hca_lane
TRUNK_TABLE_LANE_VIEWS ?= $(LANE_HANDOFF_DIR)
TRUNK_TABLE_BUILD      ?= $(TOP_BUILD)/trunk_table
TRUNK_TABLE_DOC        ?= doc/plan/trunk_table.rst
TRUNK_TABLE_DATA        = $(addprefix $(TRUNK_TABLE_BUILD)/,top_SS.tcl top_FF.tcl flat_SS.tcl flat_FF.tcl)

# $(call trunk_table,STEP,CORNER,TOOL[,SETTINGS]): one session of
# scripts/trunk_table.tcl
trunk_table = mkdir -p $(TRUNK_TABLE_BUILD) && \
	TRUNK_TABLE_STEP=$(1) TRUNK_TABLE_CORNER=$(2) TRUNK_TABLE_DIR=$(abspath $(TRUNK_TABLE_BUILD)) \
	TRUNK_TABLE_ODB=$(TRUNK_TABLE_ODB) TRUNK_TABLE_SPEF=$(TRUNK_TABLE_SPEF_$(2)) \
	TRUNK_TABLE_LANE_VIEWS=$(TRUNK_TABLE_LANE_VIEWS) TRUNK_TABLE_LANE_OUT=$(TRUNK_TABLE_LANE_OUT) $(4) \
	$(3) -threads $(NUM_CORES) -no_init -no_splash -exit scripts/trunk_table.tcl \
	> $(TRUNK_TABLE_BUILD)/$(1)_$(2).log 2>&1 || { tail -30 $(TRUNK_TABLE_BUILD)/$(1)_$(2).log; exit 1; }

.PHONY: trunk-table trunk-table-inputs
trunk-table: $(TRUNK_TABLE_DOC)

# Every run reads the databases anew, whatever their dates.
trunk-table-inputs:

$(TRUNK_TABLE_BUILD)/top_SS.tcl: scripts/trunk_table.tcl trunk-table-inputs
	$(call trunk_table,top,SS,openroad,TRUNK_TABLE_NETLIST=$(abspath $(TRUNK_TABLE_BUILD))/crevasse_hca.v)

$(TRUNK_TABLE_BUILD)/top_FF.tcl: scripts/trunk_table.tcl trunk-table-inputs
	$(call trunk_table,top,FF,openroad)

$(TRUNK_TABLE_BUILD)/flat_SS.tcl: $(TRUNK_TABLE_BUILD)/top_SS.tcl
	$(call trunk_table,flat,SS,sta)

$(TRUNK_TABLE_BUILD)/flat_FF.tcl: $(TRUNK_TABLE_BUILD)/top_SS.tcl $(TRUNK_TABLE_BUILD)/top_FF.tcl
	$(call trunk_table,flat,FF,sta)

$(TRUNK_TABLE_DOC): $(TRUNK_TABLE_DATA) scripts/trunk_table.tcl
	TRUNK_TABLE_STEP=write TRUNK_TABLE_DIR=$(abspath $(TRUNK_TABLE_BUILD)) TRUNK_TABLE_DOC=$@ \
		tclsh scripts/trunk_table.tcl

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------
top-early: $(TOP_EARLY_IN)
	signoff run signoff/crevasse_hca.toml --early $< --out $(TOP_EARLY_OUT)

top-clean:
	rm -rf $(TOP_BUILD)
