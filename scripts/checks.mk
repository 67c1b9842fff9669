# ==========================================================================
# checks.mk  the project's own checks beside sign-off
# ==========================================================================

CHECK_BUILD        ?= build/checks
CHECK_LANE_NETLIST ?= build/hca_lane/1_synth.v
CHECK_TOP_NETLIST  ?= build/crevasse_hca/1_synth.v
CHECK_LANE_DB      ?= build/hca_lane/3_3_place.odb
CHECK_TOP_DB       ?= build/crevasse_hca/3_3_place.odb

.PHONY: checks check-xprop check-gated-share check-vt-share check-utilization \
	check-gated-share-placed check-vt-share-placed

checks: check-xprop check-gated-share check-vt-share check-gated-share-placed \
	check-vt-share-placed check-utilization

# --------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------
check-xprop:
	scripts/xprop_sim --out $(CHECK_BUILD)/xprop

# --------------------------------------------------------------------------
# Synthesized netlists
# --------------------------------------------------------------------------
check-gated-share: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	mkdir -p $(CHECK_BUILD)
	scripts/gated_share.tcl $^ > $(CHECK_BUILD)/gated_share.log 2>&1; \
		status=$$?; grep '^gated_share' $(CHECK_BUILD)/gated_share.log; exit $$status

check-vt-share: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	scripts/vt_share $^

# --------------------------------------------------------------------------
# Placed databases
# --------------------------------------------------------------------------
# The top's database holds the lanes as abstracts, so both are written out
# as netlists and read together.
write_netlist = mkdir -p $(CHECK_BUILD) && \
	echo "read_db $(abspath $<); write_verilog $(abspath $@)" > $@.tcl && \
	openroad -no_init -no_splash -exit $@.tcl < /dev/null > $@.log 2>&1

$(CHECK_BUILD)/crevasse_hca_placed.v: $(CHECK_TOP_DB)
	$(write_netlist)

$(CHECK_BUILD)/hca_lane_placed.v: $(CHECK_LANE_DB)
	$(write_netlist)

check-gated-share-placed: $(CHECK_BUILD)/crevasse_hca_placed.v $(CHECK_BUILD)/hca_lane_placed.v
	scripts/gated_share.tcl $^ > $(CHECK_BUILD)/gated_share_placed.log 2>&1; \
		status=$$?; grep '^gated_share' $(CHECK_BUILD)/gated_share_placed.log; exit $$status

check-vt-share-placed: $(CHECK_TOP_DB) $(CHECK_LANE_DB)
	scripts/vt_share $^

check-utilization: $(CHECK_LANE_DB) $(CHECK_TOP_DB)
	scripts/utilization $(CHECK_LANE_DB) 2>&1 | grep '^utilization'; \
		lane=$${PIPESTATUS[0]}; \
		scripts/utilization $(CHECK_TOP_DB) 2>&1 | grep '^utilization'; \
		top=$${PIPESTATUS[0]}; \
		exit $$(( lane || top ))
