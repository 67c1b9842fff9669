# ==========================================================================
# Makefile  crevasse-hca build, checks and hand-off views
# ==========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
THREADS      ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci ci-top-signoff ci-lane-signoff ci-flow pictures cases cases-check model-test bench lock signoff clean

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
	signoff run signoff/crevasse_hca.toml --only lock,design,bench --out build/signoff/bench-top

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The lane runs through global placement, whose stage fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# open supply; its views for the top's synthesis are written from there.
# Run as make -j3 ci: the two sign-off runs and the flow go side by side.
CI_LANE_DB   = build/hca_lane/3_1_global_place.odb

ci: model-test cases-check check-proofs ci-top-signoff ci-lane-signoff ci-flow

ci-top-signoff:
	signoff run signoff/crevasse_hca.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci-top

ci-lane-signoff:
	signoff run signoff/hca_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci-lane

ci-flow:
	$(MAKE) $(CI_LANE_DB) NUM_CORES=4
	$(MAKE) lane-early LANE_EARLY_IN=$(CI_LANE_DB) NUM_CORES=4
	$(MAKE) top-synth LANE_VIEW_ODB=$(CI_LANE_DB) NUM_CORES=4
	$(MAKE) top-early TOP_EARLY_IN=build/crevasse_hca/1_synth.v LANE_VIEW_ODB=$(CI_LANE_DB) NUM_CORES=4

-include flow/lane.mk
-include flow/lane_route.mk
-include flow/top.mk
-include scripts/checks.mk

# --------------------------------------------------------------------------
# Full sign-off from a clean checkout
# --------------------------------------------------------------------------
# Each level's run may end in FAIL while misses are open, so the steps go
# on and the verdicts are read from build/signoff/NAME/report.json.
SIGNOFF_THREADS ?= 8

signoff:
	$(MAKE) lane-gds lane-views NUM_CORES=$(SIGNOFF_THREADS)
	-signoff run signoff/hca_lane.toml -j $(SIGNOFF_THREADS)
	$(MAKE) top-gds NUM_CORES=$(SIGNOFF_THREADS)
	-signoff run signoff/crevasse_hca.toml -j $(SIGNOFF_THREADS)
	-$(MAKE) -k checks

# --------------------------------------------------------------------------
# Layout pictures for the README (generated, committed with their generator)
# --------------------------------------------------------------------------

KIT_LEF      = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS    = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
PICTURE_LANE = build/hca_lane/6_final.odb
PICTURE_TOP  = build/crevasse_hca/6_final.odb

pictures:
	mkdir -p build/pictures doc/pictures
	echo "read_db $(PICTURE_LANE); write_def build/pictures/hca_lane.def" > build/pictures/lane.tcl
	echo "read_db $(PICTURE_TOP); write_def build/pictures/crevasse_hca.def" > build/pictures/top.tcl
	openroad -no_init -no_splash -exit build/pictures/lane.tcl > build/pictures/lane.log
	openroad -no_init -no_splash -exit build/pictures/top.tcl > build/pictures/top.log
	klayout -zz -r scripts/layout_picture.py -rd def=build/pictures/hca_lane.def \
		-rd png=doc/pictures/hca_lane_final.png -rd layers="M1 M4 M5" -rd width=900 \
		-rd lefs="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeregfile_128x64.lef" > build/pictures/klayout_lane.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=build/pictures/crevasse_hca.def \
		-rd png=doc/pictures/crevasse_hca_final.png -rd layers="M1 M6 M7" -rd width=1200 \
		-rd lefs="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef build/hca_lane/handoff/hca_lane.lef" > build/pictures/klayout_top.log 2>&1
-include scripts/scan.mk
