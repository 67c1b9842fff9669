# ==========================================================================
# reset.mk  unit benches of the reset crossings under Icarus
# ==========================================================================

UNIT_BUILD ?= build/unit
UNIT_SEEDS ?= 1 2 3 4
IVERILOG   ?= iverilog
VVP        ?= vvp

.PHONY: unit-reset

UNIT_LINK_FIFO_FILES = \
	tb/unit/hca_link_fifo_reset_tb.sv \
	rtl/common/hca_sync.v \
	rtl/common/hca_reset_sync.v \
	rtl/lane/hca_link_fifo.v \
	rtl/lane/hca_region_reset.v

UNIT_EVENT_PATH_FILES = \
	tb/unit/hca_event_path_reset_tb.sv \
	sim/fakeram_256x128.v \
	rtl/common/hca_sync.v \
	rtl/common/hca_reset_sync.v \
	rtl/common/hca_ram_256x128.v \
	rtl/top/hca_event_path.v \
	rtl/top/hca_skid_buffer.v \
	rtl/top/hca_trunc_flags.v \
	rtl/top/hca_packet_builder.v \
	rtl/top/hca_packet_buffer.v \
	rtl/top/hca_packet_reader.v \
	rtl/top/hca_out_fifo.v \
	rtl/top/hca_tx_output.v \
	rtl/top/hca_crc32.v

# Icarus skips the RTL's concurrent assertions, which Verilator checks.
$(UNIT_BUILD)/hca_link_fifo_reset_tb.vvp: $(UNIT_LINK_FIFO_FILES)
	mkdir -p $(UNIT_BUILD)
	$(IVERILOG) -g2012 -gsupported-assertions -s hca_link_fifo_reset_tb -o $@ $^

$(UNIT_BUILD)/hca_event_path_reset_tb.vvp: $(UNIT_EVENT_PATH_FILES)
	mkdir -p $(UNIT_BUILD)
	$(IVERILOG) -g2012 -gsupported-assertions -s hca_event_path_reset_tb -o $@ $^

# Every seed of every bench runs, and the target fails if any run lacks
# UNIT PASS or prints an error.
unit-reset: $(UNIT_BUILD)/hca_link_fifo_reset_tb.vvp $(UNIT_BUILD)/hca_event_path_reset_tb.vvp
	@failed=0; \
	for program in $^; do \
		for seed in $(UNIT_SEEDS); do \
			log=$${program%.vvp}.seed$$seed.log; \
			$(VVP) -n $$program +seed=$$seed > $$log 2>&1; \
			if grep -q '^UNIT PASS' $$log && ! grep -q -e 'ERROR' -e 'UNIT FAIL' $$log; then \
				echo "PASS $$(basename $$program .vvp) seed $$seed"; \
			else \
				echo "FAIL $$(basename $$program .vvp) seed $$seed, see $$log"; \
				grep -m 5 'ERROR' $$log; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed
