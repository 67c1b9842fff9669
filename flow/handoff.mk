# ==========================================================================
# handoff.mk  hand-off views of the lane and the top
# ==========================================================================

TOP_HANDOFF     ?= $(TOP_BUILD)/handoff
HANDOFF_CORNERS  = slow typical fast

.PHONY: handoff lane-handoff top-handoff

handoff: lane-handoff top-handoff

# $(call handoff_session,SCRIPT,FOLDER,LOG): one openroad session, logged in
# FOLDER/logs, with the settings passed before it in the environment
handoff_session = openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(1) \
	> $(2)/logs/$(3).log 2>&1 || { tail -20 $(2)/logs/$(3).log; exit 1; }

# $(call handoff_spef,DATABASE,FOLDER,DESIGN)
# ASAP7 ships one set of extraction rules, so SS, TT and FF are one
# extraction written under each corner's name.
handoff_spef = mkdir -p $(2)/logs && \
	HANDOFF_ODB=$(abspath $(1)) HANDOFF_SPEF=$(abspath $(2)/$(3)_slow.spef) \
	$(call handoff_session,flow/common/handoff_spef.tcl,$(2),spef) && \
	cp $(2)/$(3)_slow.spef $(2)/$(3)_typical.spef && \
	cp $(2)/$(3)_slow.spef $(2)/$(3)_fast.spef

# $(call handoff_sdc,DATABASE,FOLDER,DESIGN,MODE,LIBERTY)
handoff_sdc = mkdir -p $(2)/logs && \
	HANDOFF_ODB=$(abspath $(1)) HANDOFF_SPEF=$(abspath $(2)/$(3)_slow.spef) \
	HANDOFF_SDC=$(CURDIR)/constraints/$(3).$(4).sdc HANDOFF_OUT=$(abspath $(2)/$(3).$(4).sdc) \
	HANDOFF_LIBS="$(foreach view,$(5),$(abspath $(view)))" \
	$(call handoff_session,flow/common/handoff_sdc.tcl,$(2),sdc_$(4))

# ------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------
# The abstract, the Liberty views and the netlist come from lane-views.
LANE_MEMORY_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
LANE_SPEFS       = $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/hca_lane_$(corner).spef)
LANE_SDCS        = $(LANE_HANDOFF)/hca_lane.func.sdc $(LANE_HANDOFF)/hca_lane.shift.sdc

lane-handoff: lane-views $(LANE_HANDOFF)/hca_lane.gds $(LANE_SPEFS) $(LANE_SDCS)

$(LANE_HANDOFF)/hca_lane.gds: $(LANE_BUILD)/6_final.gds
	mkdir -p $(LANE_HANDOFF)
	cp $< $@

$(LANE_SPEFS) &: $(LANE_BUILD)/6_final.odb flow/common/handoff_spef.tcl
	$(call handoff_spef,$<,$(LANE_HANDOFF),hca_lane)

$(LANE_HANDOFF)/hca_lane.%.sdc: $(LANE_BUILD)/6_final.odb $(LANE_HANDOFF)/hca_lane_slow.spef \
		constraints/hca_lane.%.sdc flow/common/handoff_sdc.tcl
	$(call handoff_sdc,$<,$(LANE_HANDOFF),hca_lane,$*,$(LANE_MEMORY_LIBS))

# ------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------
# The top's model is written with the lanes' view of the same corner, so
# LANE_HANDOFF must hold the views of the lane placed in TOP_BUILD.
TOP_SPEFS     = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/crevasse_hca_$(corner).spef)
TOP_SDCS      = $(TOP_HANDOFF)/crevasse_hca.func.sdc $(TOP_HANDOFF)/crevasse_hca.shift.sdc
TOP_LIBS      = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/crevasse_hca_$(corner).lib)

top-handoff: $(TOP_HANDOFF)/crevasse_hca.lef $(TOP_LIBS) $(TOP_HANDOFF)/crevasse_hca.v \
	$(TOP_HANDOFF)/crevasse_hca.gds $(TOP_SPEFS) $(TOP_SDCS)

$(TOP_HANDOFF)/crevasse_hca.gds: $(TOP_BUILD)/6_final.gds
	mkdir -p $(TOP_HANDOFF)
	cp $< $@

$(TOP_HANDOFF)/crevasse_hca.v: $(TOP_BUILD)/6_final.odb
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_BUILD)/6_final.v $@

$(TOP_SPEFS) &: $(TOP_BUILD)/6_final.odb flow/common/handoff_spef.tcl
	$(call handoff_spef,$<,$(TOP_HANDOFF),crevasse_hca)

$(TOP_HANDOFF)/crevasse_hca.%.sdc: $(TOP_BUILD)/6_final.odb $(TOP_HANDOFF)/crevasse_hca_slow.spef \
		$(LANE_HANDOFF)/hca_lane_slow.lib constraints/crevasse_hca.%.sdc flow/common/handoff_sdc.tcl
	$(call handoff_sdc,$<,$(TOP_HANDOFF),crevasse_hca,$*,$(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_HANDOFF)/hca_lane_slow.lib)

# $(call top_view,CORNER,NAME): one session a corner, so that each view
# keeps its own clock-to-output
top_view = mkdir -p $(TOP_HANDOFF)/logs && \
	TOP_VIEW_CORNER=$(1) TOP_ODB=$(abspath $(TOP_BUILD)/6_final.odb) \
	TOP_SPEF=$(abspath $(TOP_HANDOFF)/crevasse_hca_$(2).spef) \
	TOP_SDC=$(CURDIR)/constraints/crevasse_hca.func.sdc \
	LANE_LIB=$(abspath $(LANE_HANDOFF)/hca_lane_$(2).lib) VIEW_DIR=$(abspath $(TOP_HANDOFF)) \
	$(call handoff_session,flow/top/top_views.tcl,$(TOP_HANDOFF),views_$(2))

TOP_VIEW_INPUTS = $(TOP_BUILD)/6_final.odb flow/top/top_views.tcl constraints/crevasse_hca.func.sdc

$(TOP_HANDOFF)/crevasse_hca.lef $(TOP_HANDOFF)/crevasse_hca_slow.lib &: $(TOP_VIEW_INPUTS) \
		$(TOP_HANDOFF)/crevasse_hca_slow.spef $(LANE_HANDOFF)/hca_lane_slow.lib
	$(call top_view,SS,slow)

$(TOP_HANDOFF)/crevasse_hca_typical.lib: $(TOP_VIEW_INPUTS) \
		$(TOP_HANDOFF)/crevasse_hca_typical.spef $(LANE_HANDOFF)/hca_lane_typical.lib
	$(call top_view,TT,typical)

$(TOP_HANDOFF)/crevasse_hca_fast.lib: $(TOP_VIEW_INPUTS) \
		$(TOP_HANDOFF)/crevasse_hca_fast.spef $(LANE_HANDOFF)/hca_lane_fast.lib
	$(call top_view,FF,fast)

# ------------------------------------------------------------------------
# Committed Liberty views
# ------------------------------------------------------------------------
# views/ holds the Liberty views of both levels as the last release built
# them, each with a header naming its generator. Sign-off's rebuilt check
# ([[rebuilt]] in signoff/*.toml) holds every fresh build to them, within
# 1% or 0.5 ps a figure. `make views` copies them in after a build whose
# figures are meant to change.
VIEWS_DIR = views

# $(call commit_view,BUILT,COMMITTED,SOURCE)
commit_view = mkdir -p $(VIEWS_DIR) && \
	{ echo "/* Generated by 'make views' (flow/handoff.mk) from $(1), written by write_timing_model from $(3); do not edit. */"; \
	  cat $(1); } > $(2)

.PHONY: views views-lane views-top
views: views-lane views-top

views-lane: lane-views
	$(foreach corner,$(HANDOFF_CORNERS),$(call commit_view,$(LANE_HANDOFF)/hca_lane_$(corner).lib,$(VIEWS_DIR)/hca_lane_$(corner).lib,$(LANE_BUILD)/6_final.odb) && ) true

views-top: $(TOP_LIBS)
	$(foreach corner,$(HANDOFF_CORNERS),$(call commit_view,$(TOP_HANDOFF)/crevasse_hca_$(corner).lib,$(VIEWS_DIR)/crevasse_hca_$(corner).lib,$(TOP_BUILD)/6_final.odb) && ) true
