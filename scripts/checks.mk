# ==========================================================================
# checks.mk  the project's own checks beside sign-off
# ==========================================================================

CHECK_BUILD        ?= build/checks
CHECK_LANE_NETLIST ?= build/hca_lane/1_synth.v
CHECK_TOP_NETLIST  ?= build/crevasse_hca/1_synth.v
CHECK_LANE_DB      ?= build/hca_lane/3_3_place.odb
CHECK_TOP_DB       ?= build/crevasse_hca/3_3_place.odb
CHECK_TOP_OUT      ?= build/signoff/crevasse_hca
CHECK_LANE_OUT     ?= build/signoff/hca_lane
CHECK_TOP_GDS      ?= build/crevasse_hca/6_final.gds
PYTHON_EXE         ?= python3

# Memory. The checks run side by side (make signoff runs them at
# SIGNOFF_CHECK_JOBS jobs), and those that load a whole level each hold
# several GiB. Each such check runs under scripts/mem_budget, which starts
# it only once its reservation fits in the machine's memory beside the
# reservations of the checks already running, whatever make's job count.
# The reservations are in GiB; each check's peak is written to
# MEM_BUDGET_LOG. The checks without one hold well under 1 GiB.
MEM_BUDGET_LOG     ?= $(CHECK_BUILD)/mem_budget.log
CHECK_FLAT_GIB     ?= 7
CHECK_IDLE_GIB     ?= 7
CHECK_SCAN_GIB     ?= 7
CHECK_WELLS_GIB    ?= 4
CHECK_LANE_GIB     ?= 2
CHECK_DB_GIB       ?= 2
mem_budget = mkdir -p $(CHECK_BUILD) && scripts/mem_budget --log $(MEM_BUDGET_LOG) --name $@

.PHONY: checks check-xprop check-gated-share check-vt-share check-utilization \
	check-gated-share-placed check-vt-share-placed check-flat check-flat-timing \
	check-clock-latency check-idle-power check-views check-well-taps check-failures \
	check-proofs check-equiv-clusterer check-lane-tree

# The full scan shift, the longest check, comes first, and the light checks
# before the flat ones, so that make starts them in that order.
checks: check-scan-full check-proofs check-equiv-clusterer check-xprop check-gated-share check-vt-share \
	check-gated-share-placed check-vt-share-placed check-utilization check-well-taps check-lane-tree check-flat

# The clusterer was restructured for timing after the RTL froze, so its
# ports and registers are proved equal to the frozen revision. The
# truncation window was widened later in both forms, and the frozen
# revision takes that change from a patch before the proof.
CLUSTERER_FROZEN ?= 3561002
CLUSTERER_MEND   ?= tests/checks/clusterer_frozen_mend.patch
CLUSTERER_GOLD    = $(CHECK_BUILD)/equiv/frozen

check-equiv-clusterer:
	rm -rf $(CLUSTERER_GOLD) && mkdir -p $(CLUSTERER_GOLD)
	git archive $(CLUSTERER_FROZEN) rtl/lane | tar -x -C $(CLUSTERER_GOLD)
	patch -d $(CLUSTERER_GOLD) -p1 --forward --batch < $(CLUSTERER_MEND)
	scripts/equiv_module --out $(CHECK_BUILD)/equiv/hca_clusterer hca_clusterer \
		$(CLUSTERER_GOLD)/rtl/lane rtl/lane \
		rtl/common/hca_ram_256x64.v rtl/common/hca_regfile_128x64.v

# --------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------
check-xprop:
	scripts/xprop_sim --out $(CHECK_BUILD)/xprop

# The flags' clock request is proved by k-induction, and a copy whose
# request drops the live reports must fail the same proof.
PROOF_DIR = $(CHECK_BUILD)/proofs

check-proofs:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)/good $(PROOF_DIR)/broken
	cp tests/proofs/flags_request.sby tests/proofs/flags_request.sv rtl/top/hca_trunc_flags.v $(PROOF_DIR)/good/
	cp tests/proofs/flags_request.sby tests/proofs/flags_request.sv $(PROOF_DIR)/broken/
	sed 's/assign clock_request = pending_last | |report_valid;/assign clock_request = pending_last;/' \
		rtl/top/hca_trunc_flags.v > $(PROOF_DIR)/broken/hca_trunc_flags.v
	! cmp -s rtl/top/hca_trunc_flags.v $(PROOF_DIR)/broken/hca_trunc_flags.v
	cd $(PROOF_DIR)/good && sby -f flags_request.sby > sby.log 2>&1; status=$$?; tail -1 sby.log; \
		[ $$status -eq 0 ] && grep -q 'DONE (PASS' sby.log
	cd $(PROOF_DIR)/broken && sby -f flags_request.sby > sby.log 2>&1; tail -1 sby.log; \
		grep -q 'DONE (FAIL' sby.log
	@echo "check-proofs PASS: flags request proved, broken copy refuted"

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
	$(mem_budget) $(CHECK_DB_GIB) -- openroad -no_init -no_splash -exit $@.tcl < /dev/null > $@.log 2>&1

$(CHECK_BUILD)/crevasse_hca_placed.v: $(CHECK_TOP_DB)
	$(write_netlist)

$(CHECK_BUILD)/hca_lane_placed.v: $(CHECK_LANE_DB)
	$(write_netlist)

check-gated-share-placed: $(CHECK_BUILD)/crevasse_hca_placed.v $(CHECK_BUILD)/hca_lane_placed.v
	scripts/gated_share.tcl $^ > $(CHECK_BUILD)/gated_share_placed.log 2>&1; \
		status=$$?; grep '^gated_share' $(CHECK_BUILD)/gated_share_placed.log; exit $$status

check-vt-share-placed: $(CHECK_TOP_DB) $(CHECK_LANE_DB)
	$(mem_budget) $(CHECK_DB_GIB) -- scripts/vt_share $^

check-utilization: $(CHECK_LANE_DB) $(CHECK_TOP_DB)
	$(mem_budget)-lane $(CHECK_DB_GIB) -- scripts/utilization $(CHECK_LANE_DB) 2>&1 | grep '^utilization'; \
		lane=$${PIPESTATUS[0]}; \
		$(mem_budget)-top $(CHECK_DB_GIB) -- scripts/utilization $(CHECK_TOP_DB) 2>&1 | grep '^utilization'; \
		top=$${PIPESTATUS[0]}; \
		exit $$(( lane || top ))

# --------------------------------------------------------------------------
# Flat design from the sign-off outputs
# --------------------------------------------------------------------------
# Each target reads both levels' layout/final.v and parasitics/CORNER.spef.
# Every session spends about 20 minutes in the function mode constraints,
# so run them side by side (make -j3 -k check-flat); each holds a flat
# design of both levels, so each waits for its memory.
FLAT_RUNS = func-SS func-FF shift-SS shift-FF

check-flat: check-flat-timing check-clock-latency check-idle-power

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

check-flat-timing-%:
	mkdir -p $(CHECK_BUILD)/flat
	$(mem_budget) $(CHECK_FLAT_GIB) -- scripts/flat_timing.tcl $(CHECK_TOP_OUT) $(CHECK_LANE_OUT) $(subst -, ,$*) $(CHECK_BUILD)/flat/$* \
		> $(CHECK_BUILD)/flat/timing_$*.log 2>&1; \
		status=$$?; grep '^flat_timing' $(CHECK_BUILD)/flat/timing_$*.log; exit $$status

check-clock-latency:
	mkdir -p $(CHECK_BUILD)/flat
	$(mem_budget) $(CHECK_FLAT_GIB) -- scripts/clock_latency.tcl $(CHECK_TOP_OUT) $(CHECK_LANE_OUT) $(CHECK_BUILD)/flat/clocks \
		> $(CHECK_BUILD)/flat/clock_latency.log 2>&1; \
		status=$$?; grep '^clock_' $(CHECK_BUILD)/flat/clock_latency.log; exit $$status

check-idle-power:
	$(mem_budget) $(CHECK_IDLE_GIB) -- scripts/idle_power $(CHECK_TOP_OUT) $(CHECK_LANE_OUT) $(CHECK_BUILD)/power

# Views of stage databases in the sign-off layout, for the flat checks
# before sign-off has run: CHECK_TOP_OUT=$(CHECK_BUILD)/views/crevasse_hca
# CHECK_LANE_OUT=$(CHECK_BUILD)/views/hca_lane. A routed database needs its
# extracted parasitics.
CHECK_VIEWS_TOP_DB    ?= build/crevasse_hca/3_3_place.odb
CHECK_VIEWS_LANE_DB   ?= build/hca_lane/5_2_route.odb
CHECK_VIEWS_LANE_SPEF ?= build/hca_lane/5_2_route.spef

check-views:
	scripts/stage_views.tcl $(CHECK_VIEWS_TOP_DB) $(CHECK_BUILD)/views/crevasse_hca
	scripts/stage_views.tcl $(CHECK_VIEWS_LANE_DB) $(CHECK_BUILD)/views/hca_lane $(CHECK_VIEWS_LANE_SPEF)

# --------------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------------
# The lane's trees are measured from each of its clock pins, at SS with the
# derates of its function mode constraints.
LANE_TREE_NETLIST ?= $(CHECK_LANE_OUT)/layout/final.v
LANE_TREE_SPEF    ?= $(CHECK_LANE_OUT)/parasitics/SS.spef
LANE_TREE_REPORTS ?= $(CHECK_BUILD)/lane_tree

check-lane-tree:
	mkdir -p $(LANE_TREE_REPORTS)
	$(mem_budget) $(CHECK_LANE_GIB) -- scripts/lane_tree.tcl $(LANE_TREE_NETLIST) $(LANE_TREE_SPEF) $(LANE_TREE_REPORTS) \
		> $(LANE_TREE_REPORTS)/lane_tree.log 2>&1; \
		status=$$?; grep '^lane_tree' $(LANE_TREE_REPORTS)/lane_tree.log; exit $$status

# The top's GDS holds the lanes, so one run covers every n-well. The GDS is
# read as it stands and is no prerequisite, so the check never starts a
# rebuild of the top.
check-well-taps:
	mkdir -p $(CHECK_BUILD)
	$(mem_budget) $(CHECK_WELLS_GIB) -- $(PYTHON_EXE) scripts/well_taps.py $(CHECK_TOP_GDS) > $(CHECK_BUILD)/well_taps.log 2>&1; \
		status=$$?; grep '^well_taps' $(CHECK_BUILD)/well_taps.log; exit $$status

# --------------------------------------------------------------------------
# Own checks on bad inputs
# --------------------------------------------------------------------------
check-failures:
	tests/checks/bad_inputs $(CHECK_BUILD)/bad_inputs
