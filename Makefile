# ==========================================================================
# Makefile  crevasse-hca build, checks and hand-off views
# ==========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
THREADS      ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci ci-signoff ci-flow cases cases-check model-test bench lock signoff clean

all: ci

# --------------------------------------------------------------------------
# Reference model and bench cases
# --------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

# --------------------------------------------------------------------------
# Sign-off groups that need only the sources
# --------------------------------------------------------------------------

lock:
	signoff lock

bench:
	signoff run signoff/crevasse_hca.toml --only lock,design,bench --out build/signoff/ci-top

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The lane runs through detailed placement, because the floorplan check
# needs legal cells beside the memories. The top's lane views come from
# the same database.
CI_LANE_DB   = $(LANE_BUILD)/3_3_place.odb

ci: model-test cases-check ci-signoff ci-flow

ci-signoff:
	signoff run signoff/crevasse_hca.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-top
	signoff run signoff/hca_lane.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-lane

ci-flow:
	$(MAKE) $(CI_LANE_DB)
	$(MAKE) lane-early LANE_EARLY_IN=$(CI_LANE_DB)
	$(MAKE) lane-check LANE_CHECK_DB=$(CI_LANE_DB)
	$(MAKE) top-synth LANE_VIEW_ODB=$(CI_LANE_DB)
	$(MAKE) top-early TOP_EARLY_IN=build/crevasse_hca/1_synth.v

-include flow/lane.mk
-include flow/top.mk
-include scripts/checks.mk
