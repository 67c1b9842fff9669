# crevasse-hca

crevasse-hca is the eight-lane hit-cluster readout aggregator of a
pixel-detector back-end chip. Eight lane partitions (hca_lane, hardened once
and placed eight times) each take one 10.24 Gb/s front-end uplink, find
clusters of adjacent hits and pass 64-bit cluster records to the top
(crevasse_hca). The top merges the records in bunch-tag order, packs them into
events with a header, a count and a CRC-32, buffers them in four
fakeram_256x128 banks and sends 64-bit words to the output serializer. The
block is built in ASAP7 at a 1.12 GHz core clock with 28 SRAM macros.

![crevasse_hca placed](doc/pictures/crevasse_hca_placed.png)

The picture shows the placed top (lanes 0 to 3 north, 4 to 7 south and
mirrored, the spine between them, the packet buffer column at the east end)
with its rails and M6 straps, from runs/top_place_5.rst. It and the lane's
picture (doc/pictures/hca_lane_placed.png) are written by `make pictures`
from the placed databases.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review record in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their floorplans with scan flops stitched and timing repaired.
The lane also has a first clock tree and a first routing with no overflow
and no DRC violation (runs/hca_lane_route_1.rst, setup -55.4 ps at SS
before any repair after the tree). The top has no clock tree or routing,
and no GDS exists, so the sign-off groups timing, layout and decks have
not run. The figures below come from the runs named
in each row, on commit 3d085d2 and the commits before it. Coverage and
mutants were measured on the RTL of commit 46e5282 with the present cases.

Closed so far: the specification and its three design reviews, the
reference model and twelve bench cases, the RTL of every unit, the
top-level bench (all twelve runs pass in `signoff run --only
lock,design,bench` at both levels), line and branch coverage above 99% at
both levels, constraints for both modes at both
levels, synthesis and placement of both levels, and the early sign-off
checks. Open: the cell count against the estimate, the placed setup
misses that remain inside the 5% goal, and everything from the clock tree
on (the lane has a first clock tree, runs/hca_lane_cts_1.rst).

## Targets and measured results

Each target of the requirements is listed below with its measured figure
and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| bench hits per cycle (backlog) | at least 1.0 | 1.0000 | `signoff run --only bench`, backlog run |
| lane placed setup at SS with OCV | within about 5% of 892.9 ps | -24.8 ps (2.8%) | runs/hca_lane_place_2.rst |
| top placed setup at SS with OCV | within about 5% of 892.9 ps | -40.2 ps (4.5%) | runs/top_place_5.rst |
| lane cells | about 24,000 placed | 46,816 placed, 47,312 synthesized | runs/hca_lane_place_2.rst |
| block cells | about 209,000 placed | about 404,600 placed (8 x 46,816 + 30,023) | runs/trial_synthesis.rst, runs/top_place_5.rst |
| synthesized cells, lane / top | 48,000 / 34,000 at most | 47,312 / 27,608 | runs/hca_lane_place_2.rst, runs/top_place_4.rst |
| cclk flops behind a regional gate | at least 90% | 98.4% (placed netlists) | `make check-gated-share-placed` |
| SLVT share of cells | at most 32% | 2.0% (placed lane) | runs/hca_lane_place_2.rst |
| lane utilization | 52% routed | 46.0% placed, routed not measured | runs/hca_lane_place_2.rst |
| top plain channels | 12 um at most | 10.368 um | `make check-utilization` |
| partition outline | 3:2, long side on the link edge | 163.7 x 109.1 um | runs/hca_lane_place_2.rst |
| cclk insertion delay | at most 595 ps | lane pin to flop 193.7 to 213.6 ps (lane tree only); block not measured | runs/hca_lane_cts_1.rst |
| cclk skew, block / partition | 100 ps / 80 ps | lane tree alone 19.9 ps; in context not measured | runs/hca_lane_cts_1.rst |
| regional gate latency from the port | at most 150 ps | not measured yet | |
| lclk and txclk insertion / skew | 350 ps / 80 ps | lane lclk 128.5 ps mean, 10.8 ps skew from its pin; top not measured | runs/hca_lane_cts_1.rst |
| idle power | at most 15% of full load | not measured yet | |
| static IR drop per rail | 3% (1% lane, 2% top) | not measured yet | |
| setup and hold, every mode and corner | no violation | not measured yet (no routing) | |
| mutants caught, all / control | 85% / 70% | top 28 of 30 / 18 of 20; lane 26 of 30 / 17 of 20 | `signoff run --only mutants` (CI targets at -j 3), doc/verification.rst section 6 |
| scan shift through every chain | every chain shifts | lane chains 0 to 3 and top chains 32 to 35 pass; lane chains at the top not simulated | `scripts/scan_shift` on the placed databases |
| no control output unknown after reset | none unknown | pass, 8,467 checked edges | `make check-xprop` |
| coverage of lines and branches | 90% | top 100% of lines, 99.2% of branches; lane 100% and 99.3% | `signoff run --only coverage` (CI), doc/verification.rst section 7 |

The lane is 1.71 times its planned area because the plan's structures need
6,545 flip-flops and ASAP7 has no flop with an enable, so the die is
758.6 x 272.2 um instead of about 600 x 220 um and the trunk to the far
lanes is about 613 um instead of the plan's 485 um.

CI (`make -j3 ci`) took about 30 minutes on a clean clone, more than the
20 minutes aimed at: the lane's flow through detailed placement takes about
19 minutes and each level's mutant check about 17, side by side. The
coverage check runs in the same sign-off commands as the mutants and adds
about a minute to each (measured at -j 3, top 21.3 to 22.6 minutes, lane
13.9 to 15.0 minutes).

## Running

The test command that CI runs is `make ci`. It needs the tools of this
machine: `signoff` (the project's sign-off command, required), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest, which
`.ci/run` installs.

| target | what it does |
|---|---|
| `make ci` | model tests, case check, sign-off lock, design, bench, coverage and mutants, the lane's flow through placement with its early sign-off and floorplan check, and the top's synthesis with its early sign-off |
| `make cases` | regenerates the bench cases in tests/cases from model/gen_cases.py |
| `make lane-place`, `make top-place` | synthesis and placement of each level |
| `make checks` | the project's own checks: four-state simulation, gated-flop and SLVT shares, utilization and channels |
| `make pictures` | the layout pictures in doc/pictures |
