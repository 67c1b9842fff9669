# ==========================================================================
# lane_route.mk  hca_lane global and detailed routing stage
# ==========================================================================

ifndef LANE_FLOW
include flow/lane.mk
endif

.PHONY: lane-route

lane-route: $(LANE_BUILD)/5_2_route.odb

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------
# One session writes 5_1_grt.odb and then 5_2_route.odb, and it stops
# after the first when global routing leaves overflow.
$(LANE_BUILD)/5_2_route.odb: $(LANE_BUILD)/4_2_cts_repair.odb $(LANE_FLOW)/route.tcl
	$(call lane_stage,route)

# ------------------------------------------------------------------------
# Fill and layout
# ------------------------------------------------------------------------
include flow/common/gds.mk

.PHONY: lane-final lane-gds

lane-final: $(LANE_BUILD)/6_final.odb
lane-gds:   $(LANE_BUILD)/6_final.gds

# Clock trees sized on the routed wires (clock_balance.tcl): spread and the
# two trees' means on the extracted wires (runs/hca_lane_route_6.rst).
.PHONY: lane-clock-balance
lane-clock-balance: $(LANE_BUILD)/5_3_balance.odb

$(LANE_BUILD)/5_3_balance.odb: $(LANE_BUILD)/5_2_route.odb $(LANE_FLOW)/clock_balance.tcl flow/top/eco_common.tcl
	$(call lane_stage,clock_balance)

# Port buffers and shift-mode hold on the sized database, and a route of
# the die afresh (runs/hca_lane_route_7.rst)
$(LANE_BUILD)/5_3_eco.odb: $(LANE_BUILD)/5_3_balance.odb $(LANE_FLOW)/eco.tcl
	$(call lane_stage,eco)

# Data slew on the extracted routes of the ECO stage (runs/hca_lane_route_7.rst)
$(LANE_BUILD)/5_4_slew.odb: $(LANE_BUILD)/5_3_eco.odb $(LANE_FLOW)/eco_slew.tcl flow/top/eco_common.tcl
	$(call lane_stage,eco_slew)

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/5_4_slew.odb $(LANE_FLOW)/final.tcl
	$(call lane_stage,final)

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb flow/common/gds.mk
	$(call gds_merge,hca_lane,$(abspath $(LANE_BUILD))/6_final.def,$(abspath $@),\
		$(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef,)

# ------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------
# The top's sign-off reads the lane's abstract and its Liberty views from
# the final layout and its extracted wires, one corner a session.
LANE_HANDOFF  = $(LANE_BUILD)/handoff
LANE_HANDOFF_VIEWS = $(LANE_HANDOFF)/hca_lane.lef $(LANE_HANDOFF)/hca_lane_slow.lib \
	$(LANE_HANDOFF)/hca_lane_typical.lib $(LANE_HANDOFF)/hca_lane_fast.lib

.PHONY: lane-views
lane-views: $(LANE_HANDOFF_VIEWS) $(LANE_HANDOFF)/hca_lane.v $(LANE_HANDOFF)/lane_tree.log

handoff_view = mkdir -p $(LANE_BUILD)/logs && \
	LANE_VIEW_CORNER=$(1) LANE_ODB=$(abspath $(LANE_BUILD)/6_final.odb) \
	LANE_SPEF=$(abspath $(LANE_BUILD)/5_4_slew.spef) \
	LANE_SDC=$(CURDIR)/constraints/hca_lane.func.sdc VIEW_DIR=$(abspath $(LANE_HANDOFF)) \
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/top/lane_views.tcl \
	> $(LANE_BUILD)/logs/handoff_$(2).log 2>&1 || { tail -20 $(LANE_BUILD)/logs/handoff_$(2).log; exit 1; }

$(LANE_HANDOFF)/hca_lane.lef $(LANE_HANDOFF)/hca_lane_slow.lib &: $(LANE_BUILD)/6_final.odb flow/top/lane_views.tcl
	$(call handoff_view,SS,slow)

$(LANE_HANDOFF)/hca_lane_typical.lib: $(LANE_BUILD)/6_final.odb flow/top/lane_views.tcl
	$(call handoff_view,TT,typical)

$(LANE_HANDOFF)/hca_lane_fast.lib: $(LANE_BUILD)/6_final.odb flow/top/lane_views.tcl
	$(call handoff_view,FF,fast)

$(LANE_HANDOFF)/hca_lane.v: $(LANE_BUILD)/6_final.odb
	mkdir -p $(LANE_HANDOFF)
	cp $(LANE_BUILD)/6_final.v $@

# The lane's trees on its extracted routed wires, from which the top sizes
# its trunks. The check's verdict on the tree limits does not matter here,
# but a log without the cclk row does, and fails.
$(LANE_HANDOFF)/lane_tree.log: $(LANE_BUILD)/6_final.odb scripts/lane_tree.tcl
	mkdir -p $(LANE_HANDOFF)/lane_tree
	-scripts/lane_tree.tcl $(abspath $(LANE_BUILD)/6_final.v) $(abspath $(LANE_BUILD)/5_4_slew.spef) \
		$(abspath $(LANE_HANDOFF)/lane_tree) > $@.tmp 2>&1
	grep -q '^lane_tree: cclk ' $@.tmp || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
