# ==========================================================================
# Makefile  crevasse-hca build, checks and hand-off views
# ==========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
THREADS      ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci cases cases-check model-test bench lock signoff clean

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

-include flow/lane.mk
-include flow/top.mk
-include scripts/checks.mk
