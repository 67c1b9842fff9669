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
$(LANE_BUILD)/5_2_route.odb: $(LANE_BUILD)/4_1_cts.odb $(LANE_FLOW)/route.tcl
	$(call lane_stage,route)
