# ==========================================================================
# flags.mk  unit benches of the event path's flags and output
# ==========================================================================

UNIT_BUILD ?= build/unit
UNIT_SEEDS ?= 1 2 3 4
IVERILOG   ?= iverilog
VVP        ?= vvp
VERILATOR  ?= verilator

.PHONY: unit-flags unit-event-path

UNIT_PATH_SOURCES = \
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

UNIT_FLAGS_FILES = tb/unit/hca_event_path_flags_tb.sv $(UNIT_PATH_SOURCES)

UNIT_PATH_TB_FILES = tb/unit/hca_event_path_tb.sv sim/ICGx4_ASAP7_75t_L.v $(UNIT_PATH_SOURCES)

# Every seed runs, and the target fails if any run lacks UNIT PASS or
# prints an error. Arguments: program, log stem.
define run_seeds
	@failed=0; \
	for seed in $(UNIT_SEEDS); do \
		log=$(2).seed$$seed.log; \
		$(1) +seed=$$seed > $$log 2>&1; \
		if grep -q '^UNIT PASS' $$log && ! grep -q -e 'ERROR' -e 'UNIT FAIL' $$log; then \
			echo "PASS $$(basename $(2)) seed $$seed"; \
		else \
			echo "FAIL $$(basename $(2)) seed $$seed, see $$log"; \
			grep -m 5 'ERROR' $$log; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
endef

# --------------------------------------------------------------------------
# Truncation flags with a lagging cursor (Icarus)
# --------------------------------------------------------------------------

$(UNIT_BUILD)/hca_event_path_flags_tb.vvp: $(UNIT_FLAGS_FILES)
	mkdir -p $(UNIT_BUILD)
	$(IVERILOG) -g2012 -gsupported-assertions -s hca_event_path_flags_tb -o $@ $^

unit-flags: $(UNIT_BUILD)/hca_event_path_flags_tb.vvp
	$(call run_seeds,$(VVP) -n $<,$(UNIT_BUILD)/hca_event_path_flags_tb)

# --------------------------------------------------------------------------
# Event path bench (Verilator)
# --------------------------------------------------------------------------

# Icarus rejects the bench's associative arrays. INITIALDLY is waived for
# the bench's non-blocking writes in its initial block.
UNIT_PATH_TB_DIR = $(UNIT_BUILD)/hca_event_path_tb

$(UNIT_PATH_TB_DIR)/Vhca_event_path_tb: $(UNIT_PATH_TB_FILES)
	mkdir -p $(UNIT_PATH_TB_DIR)
	$(VERILATOR) --binary --timing --assert -j 4 -Wno-lint -Wno-style -Wno-INITIALDLY \
		--top-module hca_event_path_tb -Mdir $(UNIT_PATH_TB_DIR) $^ > $(UNIT_PATH_TB_DIR)/build.log 2>&1 \
		|| (tail -n 20 $(UNIT_PATH_TB_DIR)/build.log; exit 1)

unit-event-path: $(UNIT_PATH_TB_DIR)/Vhca_event_path_tb
	$(call run_seeds,$<,$(UNIT_BUILD)/hca_event_path_tb)
