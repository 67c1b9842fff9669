# ==========================================================================
# Makefile  crevasse-hca build, checks and hand-off views
# ==========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
THREADS      ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci mem-budget-test ci-top-signoff ci-lane-signoff ci-flow pictures cases cases-check model-test bench lock signoff clean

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
# The floorplan check needs the stitched chains and legal cells, so it runs
# on the detailed placement and then on broken copies that must fail.
# Run as make -j3 ci: the two sign-off runs and the flow go side by side.
# The top's mutants check is the longest of the three (1,566 s at -j 6
# beside a routing run), so it gets 8 jobs, the lane's run 3 and the flow 4.
CI_LANE_DB   = build/hca_lane/3_1_global_place.odb

ci: model-test cases-check check-proofs mem-budget-test unit ci-top-signoff ci-lane-signoff ci-flow

# The memory budget of the own checks holds apart jobs that do not fit.
mem-budget-test:
	tests/checks/mem_budget_cases build/mem_budget_cases

ci-top-signoff:
	signoff run signoff/crevasse_hca.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-top

ci-lane-signoff:
	signoff run signoff/hca_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci-lane

ci-flow:
	$(MAKE) $(CI_LANE_DB) NUM_CORES=4
	$(MAKE) lane-early LANE_EARLY_IN=$(CI_LANE_DB) NUM_CORES=4
	$(MAKE) lane-check NUM_CORES=4
	$(MAKE) lane-check-failures NUM_CORES=4
	$(MAKE) top-synth LANE_VIEW_ODB=$(CI_LANE_DB) NUM_CORES=4
	$(MAKE) top-early TOP_EARLY_IN=build/crevasse_hca/1_synth.v LANE_VIEW_ODB=$(CI_LANE_DB) NUM_CORES=4

# --------------------------------------------------------------------------
# Unit benches
# --------------------------------------------------------------------------
# Reset crossings, truncation windows and tag lapses, each bench on four
# seeds; every run must print UNIT PASS.
.PHONY: unit

unit: unit-reset unit-flags unit-event-path unit-tags unit-tags-assert unit-tags-reach

-include tb/unit/reset.mk
-include tb/unit/flags.mk
-include tb/unit/tags.mk
-include flow/lane.mk
-include flow/lane_route.mk
-include flow/top.mk
-include flow/handoff.mk
-include scripts/checks.mk

# --------------------------------------------------------------------------
# Full sign-off from a clean checkout
# --------------------------------------------------------------------------
# Each level's run may end in FAIL while misses are open, so the steps go
# on and the verdicts are read from build/signoff/NAME/report.json.
# The lane's sign-off runs beside the top's flow, which starts once the
# lane's tree is built; the own checks run side by side at the end, each
# heavy one once its memory fits (scripts/checks.mk). The
# flow stages keep SIGNOFF_THREADS threads each, the thread count at which
# the release layout was built.
SIGNOFF_THREADS   ?= 8
SIGNOFF_LANE_JOBS ?= 6
SIGNOFF_CHECK_JOBS ?= 4

.PHONY: signoff-lane
signoff:
	$(MAKE) -j3 signoff-lane top-gds NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) handoff NUM_CORES=$(SIGNOFF_THREADS)
	-signoff run signoff/crevasse_hca.toml -j $(SIGNOFF_THREADS)
	-$(MAKE) -j$(SIGNOFF_CHECK_JOBS) -k checks

signoff-lane: lane-gds lane-views
	-signoff run signoff/hca_lane.toml -j $(SIGNOFF_LANE_JOBS)

# --------------------------------------------------------------------------
# Layout pictures for the README (generated, committed with their generator)
# --------------------------------------------------------------------------

KIT_LEF      = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS    = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
PICTURE_LANE = build/hca_lane/6_final.odb
PICTURE_TOP  = build/crevasse_hca/6_final.odb

# Top shapes in microns: every logic cell and macro, and the wires of the
# cclk trunks. A gated trunk is followed from its ICG through the repeaters
# while each net has one load. An always-on trunk is followed back from a
# lane's cclk_aon pin, or from a trunk_* net that no gate reaches. Written
# with $(value), so the Tcl keeps its own dollars.
define picture_shapes_tcl
read_db $::env(PICTURE_TOP)
source flow/top/trunk_shapes.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open build/pictures/crevasse_hca_shapes.txt w]

proc microns {values} {
  lmap value $values { expr {$value / double($::dbu)} }
}

proc box_microns {box} {
  microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc signal_terms {inst direction} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction ? $iterm : [continue]}
  }
}

proc repeater {inst} {
  expr {[llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}
}

proc write_wires {net kind} {
  set ::written([$net getName]) 1
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 type
    if {$type eq "wire"} {
      puts $::out "wire $kind [$net getName] $layer [microns [list $x1 $y1 $x2 $y2]]"
    }
  }
}

puts $out "die [box_microns [$block getDieArea]]"

# Cells and macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    puts $out "inst [$master getName] [$inst getName] [box_microns [$inst getBBox]]"
  }
}

# Gated trunks
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[lindex [signal_terms $gate OUTPUT] 0] getNet]
  while {$net ne "NULL"} {
    write_wires $net gated
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![repeater [[lindex $loads 0] getInst]]} break
    set net [[lindex [signal_terms [[lindex $loads 0] getInst] OUTPUT] 0] getNet]
  }
}

# Always-on trunks
set starts {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getType] eq "BLOCK" && [$lane findITerm cclk_aon] ne "NULL"} {
    lappend starts [[$lane findITerm cclk_aon] getNet]
  }
}
foreach net [$block getNets] {
  if {[string match trunk_* [$net getName]]} { lappend starts $net }
}
foreach net $starts {
  while {$net ne "NULL" && ![info exists written([$net getName])] && [llength [$net getITerms]] == 2} {
    write_wires $net always_on
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![repeater [$driver getInst]]} break
    set net [[lindex [signal_terms [$driver getInst] INPUT] 0] getNet]
  }
}
close $out
endef

pictures: | build/pictures
	mkdir -p doc/pictures
	echo "read_db $(PICTURE_LANE); write_def build/pictures/hca_lane.def" > build/pictures/lane.tcl
	$(file >build/pictures/top_shapes.tcl,$(value picture_shapes_tcl))
	openroad -no_init -no_splash -exit build/pictures/lane.tcl > build/pictures/lane.log
	PICTURE_TOP=$(PICTURE_TOP) openroad -no_init -no_splash -exit build/pictures/top_shapes.tcl > build/pictures/top.log
	klayout -zz -r scripts/layout_picture.py -rd def=build/pictures/hca_lane.def \
		-rd png=doc/pictures/hca_lane_final.png -rd layers="M1 M4 M5" -rd width=900 \
		-rd lefs="$(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeregfile_128x64.lef" > build/pictures/klayout_lane.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd shapes=build/pictures/crevasse_hca_shapes.txt \
		-rd png=doc/pictures/crevasse_hca_final.png -rd width=1000 > build/pictures/klayout_top.log 2>&1

build/pictures:
	mkdir -p $@
-include scripts/scan.mk
