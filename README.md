# crevasse-hca

crevasse-hca is the eight-lane hit-cluster readout aggregator of a
pixel-detector back-end chip. Eight lane partitions (hca_lane, hardened once
and placed eight times) each take one 10.24 Gb/s front-end uplink, find
clusters of adjacent hits and pass 64-bit cluster records to the top
(crevasse_hca). The top merges the records in bunch-tag order, packs them into
events with a header, a count and a CRC-32, buffers them in four
fakeram_256x128 banks and sends 64-bit words to the output serializer. The
block is built in ASAP7 at a 1.12 GHz core clock with 28 SRAM macros.

![crevasse_hca final](doc/pictures/crevasse_hca_final.png)

The picture shows the top's final layout (lanes 0 to 3 north, 4 to 7 south
and mirrored, the spine between them with its M6 wiring, the packet buffer
column at the east end, M7 straps over all) from runs/top_route_1.rst. The
lane's final layout is in doc/pictures/hca_lane_final.png. `make pictures`
writes both from the final databases.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review record in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Status

The design is not signed off. RTL is frozen at commit 3561002, the last
commit that changed rtl/; later RTL changes need a reason from a report, a
review or a failing test, and the clusterer change for the lane's setup miss
below has one.

The lane has gone from RTL to GDS at full size: synthesis, placement, scan
stitching, clock trees with setup and hold repair, routing with no overflow
and no DRC violation, an ECO stage for port buffers and shift-mode hold,
fill, a GDS and the hand-off views (LEF, Liberty written one corner a
session, netlist). Its full sign-off run in both modes and all corners
passes 26 checks and fails two: slack (setup -49.3 ps at SS in the
clusterer) and record (runs/hca_lane_signoff_1.rst). The record's row in
runs/signoff.csv was then written by `signoff run --record` on the figure
checks (build/signoff/lane-record), so only slack is left, and it stands in
signoff/pending.

The top has its clock trees and repairs (runs/top_cts_1.rst), and after a
floorplan fix it is routed with no DRC violation and has a GDS built by
`make top-gds` (runs/top_route_1.rst). The first routings stopped at four
pins of packet-buffer bank 1 (DRT-0255): every pin of the two mirrored banks
lay 0.024 um between M4 tracks (DRT-0418), and the floorplan now steps
those banks down by 0.024 um. The routed top misses setup by 161.9 ps at SS
and hold by 39.6 ps at FF on the stage's own extraction, with no repair
after routing yet, and `signoff run` has not run on it beyond CI's early
groups.

The figures below come from the runs named in each row, on commits
88af856 to d63335f for the layout and on the RTL of commit 3561002.

## Targets and measured results

Each target of the requirements is listed below with its measured figure
and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| bench hits per cycle (backlog) | at least 1.0 | 1.0000 | signoff bench, runs/hca_lane_signoff_1.rst |
| setup and hold, every mode and corner, lane | no violation | setup -49.3 ps func SS (199 endpoints), +201.7 TT, +308.5 FF; hold +5.0 ps or more everywhere; shift passes | runs/hca_lane_signoff_1.rst |
| setup and hold, top | no violation | routed, stage extraction: setup -161.9 ps at SS, hold -39.6 ps at FF, no repair after routing; not signed off | runs/top_route_1.rst |
| lane cells | about 24,000 placed | 48,772 placed, 47,309 synthesized | runs/hca_lane_signoff_1.rst |
| block cells | about 209,000 placed | about 424,600 standard cells (8 lanes and the top after the tree, fill aside) | `make check-vt-share-placed` on the lane's final and the top's tree database |
| synthesized cells, lane / top | 48,000 / 34,000 at most | 47,309 / 27,608 | runs/hca_lane_signoff_1.rst, runs/top_place_4.rst |
| cclk flops behind a regional gate | at least 90% | 98.08% (50,014 of 50,993) | `make check-gated-share-placed` on the lane's final and the top's tree database |
| SLVT share of cells | at most 32% | 2.30% | `make check-vt-share-placed`, same databases |
| lane utilization | 52% routed | 47.57% routed (fill left out) | `scripts/utilization`, lane 6_final.odb |
| top plain channels | 12 um at most | 10.368 um | `make check-utilization` |
| partition outline | 3:2, long side on the link edge | 163.7 x 109.1 um | runs/hca_lane_signoff_1.rst |
| cclk insertion delay | at most 595 ps | branch means 667 to 691 ps at SS (flow); latest sink 855.8 ps late with OCV by the own check on the same tree database and estimated wires | runs/top_cts_1.rst; `make check-clock-latency` on `make check-views` of the top's 4_2_cts_repair.odb and the lane's sign-off output |
| cclk skew, block / partition | 100 ps / 80 ps | 262.9 ps / 98.7 to 132.9 ps by the own check on the tree database with estimated wires (common tree removed, OCV); final layout not measured | `make check-clock-latency`, as above |
| regional gate latency from the port | at most 150 ps | 127.7 to 128.9 ps mean at SS (flow report); 150.7 to 152.2 ps late with OCV by the own check | runs/top_cts_1.rst, `make check-clock-latency` as above |
| lclk and txclk insertion / skew | 350 ps / 80 ps | lclk0 to 7 162.3 to 165.5 ps, skew about 21.4 ps; txclk 159.5 ps, skew 17.5 ps (own check, tree database) | `make check-clock-latency` as above |
| idle power | at most 15% of full load | 9.28% (12.89 of 138.94 mW standard-cell power at SS), on the top's tree database with estimated wires and the lane's sign-off output | `make check-idle-power` on `make check-views` output |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.28% (1.74 mV); top not measured | runs/hca_lane_signoff_1.rst |
| mutants caught, all / control | 85% / 70% | top 28 of 30 / 18 of 20; lane 86.7% / 85.0% | CI, runs/hca_lane_signoff_1.rst |
| scan shift through every chain | every chain shifts | lane chains 0 to 3 pass on the final lane (with its ECO buffers); top chains 32 to 35 pass on the placed top | `make check-scan-lane SCAN_LANE_DB=build/hca_lane/6_final.odb`, `scripts/scan_shift` |
| no control output unknown after reset | none unknown | pass, 8,467 checked edges | `make check-xprop` |
| coverage of lines and branches | 90% | top 100% of lines, 99.2% of branches; lane 100% and 99.3% | signoff coverage (CI), doc/verification.rst section 7 |
| flat timing across the hierarchy | no violation | on the tree database with estimated wires: func SS setup -85.4 ps, hold -70.1 ps; func FF hold -44.3 ps; shift SS hold -440.9 ps; final layout not run | `make check-flat-timing-*` on `make check-views` output |

The lane is about twice its planned size because the plan's structures need
6,545 flip-flops and ASAP7 has no flop with an enable, so the die is
758.6 x 272.2 um instead of about 600 x 220 um and the trunk to the far
lanes is about 613 um instead of the plan's 485 um. The clock insertion
miss follows from it and from trunks that are not yet drawn as planned
(doc/plan.rst section 5.6).

Open misses stand in signoff/pending. The flat checks (scripts/flat_timing.tcl,
scripts/clock_latency.tcl and scripts/idle_power, `make check-flat`) read
both levels' sign-off outputs. The top has none yet, so their figures above
come from views of the top's clock-tree database with parasitics estimated
from placement (`make check-views`) and the lane's sign-off output; they are
not final. The top's IR drop has not been measured. `make check-failures`
feeds the flat checks seven broken inputs, and each case failed as it should when it was run on the checks branch.

CI (`make -j3 ci`) took 14 minutes 47 seconds on a clean clone of commit
77a9ef9 with the machine otherwise idle, and 29 minutes on commit 2fad1a1
while layout runs shared the machine. The lane's flow in CI stops at global
placement.

## Running

The test command that CI runs is `make ci`. It needs the tools of this
machine: `signoff` (the project's sign-off command, required), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest, which
`.ci/run` installs.

| target | what it does |
|---|---|
| `make ci` | model tests, case check, sign-off lock, design, bench, coverage and mutants at both levels, the lane's flow through global placement with its early sign-off, and the top's synthesis with its early sign-off |
| `make cases` | regenerates the bench cases in tests/cases from model/gen_cases.py |
| `make lane-place`, `make top-place` | synthesis and placement of each level |
| `make lane-gds lane-views`, `make top-gds` | each level through its clock trees, routing, ECO (lane), fill and GDS, and the lane's hand-off views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make checks` | the project's own checks: four-state simulation, gated-flop and SLVT shares, utilization and channels |
| `make pictures` | the layout pictures in doc/pictures |
