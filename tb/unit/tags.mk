# ==========================================================================
# tags.mk  unit bench of the lane's tag handling
# ==========================================================================

UNIT_TAGS_BUILD   ?= build/unit/tags
UNIT_TAGS_BENCHES  = hca_lane_tags_tb
UNIT_TAGS_SOURCES  = sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
                     rtl/common/hca_ram_256x64.v rtl/common/hca_regfile_128x64.v \
                     rtl/common/hca_reset_sync.v rtl/common/hca_sync.v $(wildcard rtl/lane/*.v)
VERILATOR         ?= verilator

.PHONY: unit-tags unit-tags-assert unit-tags-reach

# --------------------------------------------------------------------------
# Icarus
# --------------------------------------------------------------------------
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

# --------------------------------------------------------------------------
# Verilator, with the lane's assertions
# --------------------------------------------------------------------------
UNIT_TAGS_VERILATOR = $(UNIT_TAGS_BUILD)/verilator

$(UNIT_TAGS_VERILATOR)/Vhca_lane_tags_tb: tb/unit/hca_lane_tags_tb.sv $(UNIT_TAGS_SOURCES)
	mkdir -p $(UNIT_TAGS_VERILATOR)
	$(VERILATOR) --binary --timing --assert -j 4 -Wno-lint -Wno-style \
		--top-module hca_lane_tags_tb -Mdir $(UNIT_TAGS_VERILATOR) $^ > $(UNIT_TAGS_VERILATOR)/build.log 2>&1 \
		|| (tail -n 20 $(UNIT_TAGS_VERILATOR)/build.log; exit 1)

unit-tags-assert: $(UNIT_TAGS_VERILATOR)/Vhca_lane_tags_tb
	$< > $(UNIT_TAGS_BUILD)/assert.log 2>&1; status=$$?; \
		grep -e '^checks' -e '^UNIT' -e 'Assertion failed' $(UNIT_TAGS_BUILD)/assert.log; \
		[ $$status -eq 0 ] && grep -q '^UNIT PASS' $(UNIT_TAGS_BUILD)/assert.log \
		&& ! grep -q -e 'ERROR' -e '%Error' $(UNIT_TAGS_BUILD)/assert.log

# The flag 192 beyond a lagging scan must stop the run at far_reach, so
# this target passes only when that assertion fails.
unit-tags-reach: $(UNIT_TAGS_VERILATOR)/Vhca_lane_tags_tb
	$< +far_reach > $(UNIT_TAGS_BUILD)/reach.log 2>&1; status=$$?; \
		grep -m 1 'Assertion failed' $(UNIT_TAGS_BUILD)/reach.log; \
		[ $$status -ne 0 ] && grep -q 'Assertion failed.*far_reach' $(UNIT_TAGS_BUILD)/reach.log \
		&& ! grep -q '^UNIT PASS' $(UNIT_TAGS_BUILD)/reach.log
	@echo "unit-tags-reach PASS: far_reach fired on the flag 192 beyond the scan tag"
