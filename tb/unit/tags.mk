# ==========================================================================
# tags.mk  unit bench of the lane's tag handling, run with Icarus
# ==========================================================================

UNIT_TAGS_BUILD   ?= build/unit/tags
UNIT_TAGS_BENCHES  = hca_lane_tags_tb
UNIT_TAGS_SOURCES  = sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
                     rtl/common/hca_ram_256x64.v rtl/common/hca_regfile_128x64.v \
                     rtl/common/hca_reset_sync.v rtl/common/hca_sync.v $(wildcard rtl/lane/*.v)

.PHONY: unit-tags

# Icarus supports no concurrent assertion, so the lane's are left out.
unit-tags:
	mkdir -p $(UNIT_TAGS_BUILD)
	for bench in $(UNIT_TAGS_BENCHES); do \
	    iverilog -g2012 -gsupported-assertions -o $(UNIT_TAGS_BUILD)/$$bench.vvp -s $$bench \
	        tb/unit/$$bench.sv $(UNIT_TAGS_SOURCES) || exit 1; \
	    vvp -n $(UNIT_TAGS_BUILD)/$$bench.vvp > $(UNIT_TAGS_BUILD)/$$bench.log || exit 1; \
	    tail -n 3 $(UNIT_TAGS_BUILD)/$$bench.log; \
	    grep -q "^UNIT PASS" $(UNIT_TAGS_BUILD)/$$bench.log || exit 1; \
	done
