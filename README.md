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

The picture shows main's layout of the top: lanes 0 to 3 north and 4 to
7 south (mirrored), the spine of standard cells between them, the four
packet buffer banks in the east column, the ten regional cclk gates at the
west end and the cclk trunks from them on M6 and M7. `make pictures` draws
it from build/crevasse_hca/6_final.odb of runs/top_eco_8.rst. The lane's
final layout is in doc/pictures/hca_lane_final.png.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review record in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Status

The design is not signed off. The table below gives the figures of the
release 1.0 layout (runs/top_eco_6.rst), built by the flow of commit
08ac13a up to the top's last routing stage and the flavor-swap stage of
commit c075f53 after it. One `make signoff` from a clean clone of commit
471bca3, the release flow with the Makefile's sign-off target run side by
side, rebuilt both levels from synthesis in 4 h 29 min and gave the same
final layout byte for byte and the same figures
(runs/release_make_signoff_1.rst).

Since the release, commit 82489a8 gives the packet buffer's late branches
their clock from the region's root net (flow/top/clock_retap.tcl, in the
top's eco_fix stage). On the release's lane that layout
(runs/top_eco_7.rst, the same files at 4 and 8 threads) gave cclk insertion
553.7 ps, which passes, block skew 190.8 ps, sign-off setup +7.0 ps and
hold +1.6 ps, drc and lvs as before.

Main's layout is the one that `make signoff` built on commit 19ac07e (RTL
of 271e512) from an empty build folder, after the RTL mends of issue 23:
reset crossings of the link and output FIFOs, out_valid and the sent count
in a txclk reset, the tag in progress lapsing at close_tag, and the
truncation windows of the lane and the top (runs/make_signoff_3.rst), with
the top's new last stage, eco_close, run on its routed top
(runs/top_eco_8.rst, commits cfab2b9 to a2a005a). On it the lane signs off
(SIGNOFF PASS, also with --release, setup +7.3 ps, hold +4.5 ps,
utilization 51.85%; run again on 7aebb7c this session). The top's sign-off
on commit a2a005a gave SIGNOFF FAIL: 28 checks passed (slack, clocks,
crossings, gatesim, rebuilt, levels and record among them) and routing,
drc and lvs failed. eco_close took the top's timing from
setup -37.9 ps to +15.1 ps at SS, hold from -13.2 ps (function FF) and
-16.0 ps (shift FF) to +9.7 ps and +1.6 ps, cclk port skew from 106.8 ps to
34.9 ps (bound 44.6 ps) and clock slew from 62.5 ps to 53.0 ps at TT (limit
60 ps); the slack and clocks checks pass. It left 13 corner spacing markers
of the routing check beside the nets that it routed again and 6 database
wires that the GDS lacks (both in signoff/pending): the stage wrote its
database after the parasitic extraction, which drops the router's patches,
and drew them again afterwards (runs/top_eco_8.rst, section 5). The own checks on it (make check-flat): cclk insertion 568.3 ps (PASS), block skew 265.4 ps and lane skew 83.4 to 86.6 ps (FAIL), lclk and txclk pass; flat timing setup +2.3 ps at SS (PASS), hold -3.6 ps at SS and -10.9 ps at FF (FAIL, scan_in into the lanes' truncation registers and the command inputs), shift mode passes; gated share 98.08%, SLVT share 0.86%, channels, well taps and the 36 scan chains (56,702 flops, 5,337 s) pass; idle power was not run to its end on this layout (11.27% on the layout before the stage).
The figures of the table below that name "main" are those of
runs/make_signoff_2.rst, the layout before these mends, unless
runs/make_signoff_3.rst or runs/top_eco_8.rst is named.

The lane is signed off: SIGNOFF PASS on signoff/hca_lane.toml (30 checks)
on its goal outline (157.248 x 104.760 um, 16,473 um2), with its clock
trees now sized on the routed wires, and its own tree check passes (cclk
skew 16.7 ps against 20 ps, runs/hca_lane_route_7.rst). The release's
lane passed with `--release` too (30 checks); its tree missed (29.5 ps).

The top passes every sign-off check of signoff/crevasse_hca.toml that the
layout decides, in every mode and corner: setup +2.4 ps and hold +2.5 ps,
data and clock slew, port skew, routing, parasitics, grid, IR, drc and
every lvs item but wells. `signoff run signoff/crevasse_hca.toml --release`
gave SIGNOFF FAIL, with 30 checks passed and lvs failed on its wells item
alone, an open 'tool:' row that the release bars count as a failure. What
stays open is listed in signoff/pending and below:

* lvs wells, a 'tool:' row: the check counts the lanes' n-wells as untied
  while it traces the lanes only to their pins. scripts/well_taps.py stands
  in and finds every n-well region of the merged GDS tied.
* cclk skew: 188.6 ps across the block on main's layout (290.9 ps on the
  release layout) against 100 ps (own check). The packet buffer's
  registers spread from 409.0 to 533.9 ps late at SS below one trunk end,
  u_region/buffer_enable lies at 553.0 ps behind its setup offset buffers,
  and the earliest early arrivals lie at about 355 ps (review D1). Inside
  the lanes the skew passes on main's layout (71.7 to 74.9 ps against 80;
  117.3 to 120.3 ps on the release layout). cclk insertion missed on the release layout (653.8 ps against 595
  ps, 16 registers behind a detour of the packet buffer's tree) and passes
  on main's (553.7 ps).
* Flat timing across the hierarchy: function-mode setup -12.4 ps at SS on
  main's layout (-6.9 ps on the release layout), on lane 7's register read
  data into u_cmd through the lane's pin, which sign-off times with the
  lane's view at +1.7 ps. The lane's port buffers of that data stand 40 to
  46 um from their pins, and the lane's view does not carry the delay of
  that wire into the top's load (runs/make_signoff_2.rst, section 6).
  Hold -11.6 ps at FF (-20.3 ps) on the command input paths, whose port
  budget the flat design refers to the mean over every cclk register
  (sign-off refers it to the top's own registers and passes).
Closed in this release's last step (runs/top_eco_6.rst): setup at SS
(-319.8 ps on the layout before), shift-mode hold (-49.1 ps on the output
FIFO's write pointer synchronizer) and data slew (341.2 ps against 320 ps),
by building the scan tap buffers before the shift-mode repair and by
flavor swaps on the final routes.

## Targets and measured results

Each target of the requirements is listed below with its measured figure
and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| bench hits per cycle (backlog) | at least 1.0 | 1.0000 | signoff bench at both levels |
| setup and hold, every mode and corner, lane | no violation | setup +9.6 ps func SS, hold +3.95 ps func FF, shift hold +4.2 ps SS / +3.95 ps FF | sign-off of the lane, runs/hca_lane_route_7.rst (the release's lane: +1.7 / +5.0 ps, runs/hca_lane_route_5.rst) |
| setup and hold, every mode and corner, top | no violation | release: setup +2.4 ps func SS, hold +2.5 ps worst; main (runs/top_eco_8.rst): setup +15.1 ps func SS, hold +9.7 ps func FF and +1.6 ps shift FF; every mode and corner passes | sign-off of the release layout, runs/top_eco_6.rst; sign-off of main's layout on commit a2a005a, runs/top_eco_8.rst |
| lane cells | about 24,000 placed (47,300 synthesized in the corrected plan) | 49,093 placed, 49,196 synthesized | sign-off placed_cells and size of the lane, runs/make_signoff_2.rst |
| block cells | about 209,000 placed | 433,142 placed (8 x 49,093 in the lanes and 40,398 at the top, fill, decap and taps aside) | sign-off placed_cells at both levels, runs/make_signoff_2.rst |
| synthesized cells, lane / top | 95,000 / 56,000 at most | 49,196 / 27,950 | sign-off size check, runs/signoff.csv |
| cclk flops behind a regional gate | at least 90% | 98.08% (50,015 of 50,994) | `make check-gated-share-placed` |
| SLVT share of cells | at most 32% | 0.49% on the placed databases | `make check-vt-share-placed` |
| lane utilization | 52% routed | 51.04% routed | sign-off utilisation_pct of the lane |
| top plain channels | 12 um at most | 10.368 um | `make check-utilization` |
| partition outline | 3:2, long side on the link edge, die area at most 16,500 um2 | 157.248 x 104.760 um, 16,473 um2 (goals pass) | sign-off goals of the lane |
| top die area | at most 196,000 um2 | 732.672 x 264.060 um, 193,469 um2 | sign-off placement of the top |
| cclk insertion delay | at most 595 ps | release: latest sink 653.8 ps late with OCV (u_event/u_flags/report_tag[37]), FAIL; main: 553.0 ps (u_region/buffer_enable), PASS | `make check-clock-latency` on the release layout (runs/release_make_signoff_1.rst) and on main's (runs/make_signoff_2.rst) |
| cclk skew, block / partition | 100 ps / 80 ps | release: 290.9 ps / 117.3 to 120.3 ps; main: 188.6 ps, FAIL / 71.7 to 74.9 ps, PASS (common tree removed, OCV) | as above |
| regional gate latency from the port | at most 150 ps | release: 55.1 to 57.5 ps; main: 55.0 to 57.2 ps late with OCV | as above |
| the two cclk pins of a lane | within 10 ps | release: 3.4 ps at SS, 2.7 ps at FF; main: 3.9 ps at SS, 2.9 ps at FF | `make trunk-table`; doc/plan/trunk_table.rst gives main's layout (runs/make_signoff_2.rst) |
| cclk port registers from the mean | 44.6 ps | release: 31.0 ps SS, 25.9 ps TT, 23.5 ps FF; main (runs/top_eco_8.rst): 34.9, 30.4 and 29.1 ps | sign-off clocks of each layout |
| clock slew | 60 ps at TT | release 51.0 ps; main (runs/top_eco_8.rst) 53.0 ps | as above |
| lclk and txclk insertion / skew | 350 ps / 80 ps | release: lclk0 to 7 191.8 to 192.8 ps, skew 28.0 ps; txclk 157.2 ps, skew 18.3 ps; main: lclk 192.1 to 193.1 ps, skew 27.9 ps; txclk 158.1 ps, skew 18.5 ps | `make check-clock-latency` on each layout |
| idle power | at most 15% of full load | 10.87% (11.67 of 107.31 mW standard-cell power at SS, 500 to 2000 ns) on the release layout; 10.85% (11.65 of 107.31 mW) on main's | `make check-idle-power` on each layout (main's: runs/make_signoff_2.rst) |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.28%; top 1.63% (10.3 mV) on VDD and 1.37% (8.6 mV) on VSS at the 420 bump points of each rail | sign-off ir at both levels |
| every n-well tied to a tap | no untied well | 3,841 n-well regions of the top's GDS, none untied, on both layouts; signoff lvs wells fails (tool row) | `make check-well-taps` |
| DRC of the top | no marker | pass on the 400 windows of the die's 1,998 that the check draws (2,399 s); its 365,371 markers lie in 18 rules that stock blocks break too, and none of the classes of the earlier partial run (GCUT.AUX.1, M4.W.5, V1.M2.EN.2, M2.A.1, M3.A.1, M3.W.1) is left; main's layout passes the same 400 windows (1,928 s, 365,596 markers in the same 18 rules) | sign-off drc of the release run and of runs/make_signoff_2.rst |
| mutants caught, all / control | 85% / 70% | top 93.3% / 95.0% (survivors 3, 28, 92); lane 93.3% / 95.0% (13, 15, 98); each survivor is shown unobservable at the ports in doc/verification.rst section 6 | `signoff run ... --only lock,design,bench,coverage,mutants` at both levels on commit 0b6f4d1 |
| scan shift through every chain | every chain shifts | all 36 chains (56,182 flops) shift on the release layout with the lane's final netlist in every lane's place (4,821 s in Icarus); a copy with u_lane5/scan_out[2] left open and a lane netlist with one flop's scan enable tied low each failed when tests/scan/scan_faults.py was last run (runs/top_eco_4.rst); all 36 chains also shift on the layout of runs/make_signoff_2.rst (3,517 s) and on that of runs/make_signoff_3.rst (56,702 flops, 88 min) | `make check-scan-full`, which make signoff now runs among its checks; the last figure is from the same target run beside make signoff (runs/make_signoff_3.rst) |
| no control output unknown after reset | none unknown | pass, 8,467 checked edges | `make check-xprop` |
| coverage of lines and branches | 90% | top 100% of lines, 98.9% of branches; lane 100% and 98.7% | sign-off coverage |
| flat timing across the hierarchy | no violation | release: func SS setup -6.9 ps (lane 7 read data into u_cmd), hold -7.4 ps; func FF setup +218.6 ps, hold -20.3 ps (command inputs, see Status); shift SS and FF pass (hold +25.2 and +7.4 ps). main: func SS setup -12.4 ps (lane 7 read data, see Status), hold +3.8 ps; func FF setup +202.2 ps, hold -11.6 ps; shift SS and FF pass (hold +30.1 and +7.2 ps) | `make check-flat-timing-*` on each layout (main's: runs/make_signoff_2.rst) |

The lane is about twice its planned size because the plan's structures need
6,545 flip-flops and ASAP7 has no flop with an enable, so the die is
732.7 x 264.1 um instead of about 600 x 220 um and the trunk to the far
lanes is about 600 um instead of the plan's 485 um (doc/plan.rst section 5).

The flat checks (scripts/flat_timing.tcl, scripts/clock_latency.tcl and
scripts/idle_power, `make check-flat`) read both levels' sign-off outputs;
the release layout's figures above come from the output of a sign-off run
of the same database (build/signoff/top_record). `make check-failures`
feeds the flat checks seven broken inputs and the well-tap check one, and
each case failed as it should when it was run.

The top's lvs check fails its wells item on the n-wells of the eight
lanes: it counts the lanes' n-well strips as reaching no tap, while it
traces the lanes only to their pins, and the lane's own run passes wells on
the same GDS. This is listed as a tool limitation in signoff/pending, and
scripts/well_taps.py stands in for it: it flattens every n-well of the
merged GDS and finds each one touching a tap cell's n-well.

CI (`make -j3 ci`, through .ci/run with an empty HOME) passed on a clean
clone of the tree of commit a2a005a (a commit of the same tree before its message was corrected) in 17 minutes 31 seconds beside the top's sign-off
run (runs/top_eco_8.rst); earlier on a clean clone of commit 9dacaeb in 11 minutes 1 second and of commit 34c93af in 10
minutes 11 seconds, with nothing else running (runs/make_signoff_2.rst
names the commits of that session; the commits after 34c93af change only
documents); earlier, on commit 570248f, in 15 minutes 44 seconds beside a
drc run. The lane's flow in CI stops at global placement, and the top's at synthesis, each with its early sign-off.

## Release 1.0

Release 1.0 holds the RTL of both levels (frozen at commit 3561002, with the
later changes listed below), the reference model and bench cases, the
testbench, the constraints of both modes, the flows of both levels from
synthesis to GDS with their floorplans, clock trunks, power grid and ECO
stages, the own checks, the committed Liberty views of both levels in
views/, and the documents. Its figures come from the build described
under Status (runs/top_eco_6.rst), and the table above was written from
that build's sign-off and own-check outputs.

Later RTL changes carry the report that asked for them: the clusterer's
truncation pick and alias lookups (proved equal to the frozen RTL by
`make check-equiv-clusterer`), the top's far lane enable registers, the
registered flags request (proved by `make check-proofs`) and the scan clock
of the lclk and txclk multiplexers taken from after the cclk root.

Signed off:

* hca_lane: SIGNOFF PASS on signoff/hca_lane.toml, and SIGNOFF PASS with
  `--release`.

Not signed off:

* crevasse_hca: `signoff run signoff/crevasse_hca.toml --release` gave
  SIGNOFF FAIL. 30 checks passed, drc included, and lvs failed on its
  wells item alone, an open 'tool:' row (scripts/well_taps.py stands in)
  that the release bars count as a failure.
* The own checks that missed on the release layout: cclk skew (290.9 ps
  across the block and 117.3 to 120.3 ps in the lanes, against 100 and 80
  ps), which the spread of the region trees below trunks of about 600 um
  and the lanes' trees set; flat timing across the hierarchy (setup -6.9
  ps at SS through lane 7's pin; hold -20.3 ps at FF on the command inputs
  against a port reference that the flat design takes over every
  register); cclk insertion (653.8 ps). Main's figures are under Status,
  and the rows still open are in signoff/pending. Their runs are recorded
  in runs/, and doc/design_review.rst gives the state of each review
  finding behind them.

### Since release 1.0

* The lane's clock trees are sized on the routed wires inside the stage
  chain (clock_balance, then the shift-mode ECO with a route of the whole
  die from its guides, then a data slew stage): SIGNOFF PASS on the lane
  with setup +9.6 ps at SS and hold +3.95 ps at FF, and `make
  check-lane-tree` passes, cclk skew 16.7 ps against 20 ps and the
  cclk_aon tree's mean 7.0 ps before the cclk tree's
  (runs/hca_lane_route_7.rst).
* `make signoff` on commit 791fde6, from an empty build folder on a new
  machine, rebuilt the lane with the same stage reports and hand-off views
  byte for byte, and the top on it (2 h 42 min, runs/make_signoff_2.rst):
  lane SIGNOFF PASS (and with `--release`); top every check but lvs wells
  and the rebuilt views, which views/ then took from this build (commit
  338d016); the lanes' in-context cclk skew passes (71.7 to 74.9 ps), 36
  of 36 scan chains shift.
* `make signoff` runs the lane's sign-off beside the top's flow and the
  own checks at four jobs (commit 471bca3). From a clean clone it rebuilt
  the release layout byte for byte, with every sign-off figure equal
  (runs/release_make_signoff_1.rst).
* flow/top/clock_retap.tcl (commit 82489a8): in the top's eco_fix stage,
  the branches of a region tree whose every sink lies past 560 ps at SS
  take their clock from the region's root net through a buffer of their
  own. On the release layout 16 report_tag registers of u_event/u_flags
  reached 581.4 to 653.8 ps through a detour of the packet buffer's tree;
  they now lie at 409.0 to 479.7 ps. The setup offset buffers of
  clock_offsets.tcl stop at the same limit.

## Running

The test command that CI runs is `make ci`. It needs the tools of this
machine: `signoff` (the project's sign-off command, required), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest, which
`.ci/run` installs.

| target | what it does |
|---|---|
| `make ci` | model tests, case check, the flags proof, the unit benches (`make unit`), sign-off lock, design, bench, coverage and mutants at both levels, the lane's flow through detailed placement with its early sign-off and the floorplan and scan check (`make lane-check`, with its six bad inputs in `make lane-check-failures`), and the top's synthesis with its early sign-off |
| `make unit` | the unit benches of the reset crossings, the truncation windows and the lane's tag lapses, four seeds each (tb/unit/*.mk) |
| `make cases` | regenerates the bench cases in tests/cases from model/gen_cases.py |
| `make lane-place`, `make top-place` | synthesis and placement of each level |
| `make lane-gds lane-views`, `make top-gds` | each level through its clock trees, routing, repair on the routed database, fill and GDS, and the lane's hand-off views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (4 h 29 min in runs/release_make_signoff_1.rst; 2 h 42 min after the lane's tree in runs/make_signoff_2.rst, on another machine) |
| `make checks` | the project's own checks: the flags proof, the clusterer's equivalence to its frozen revision, four-state simulation, gated-flop and SLVT shares, utilization and channels, flat timing, clock latency, idle power, well taps, the lane's trees and the scan shift through all 36 chains of the final netlists (`make check-scan-full`) |
| `make pictures` | the layout pictures in doc/pictures |
| `make handoff` | the hand-off views of both levels from their final databases |
| `make views` | copies the Liberty hand-off views of both levels into views/ |
| `make trunk-table` | the trunk plan table (doc/plan/trunk_table.rst) from the top's sign-off output |

## Hand-off views

`make handoff` writes the views of both levels from their final databases
into build/hca_lane/handoff and build/crevasse_hca/handoff. LANE_BUILD and
TOP_BUILD name the build folders and TOP_HANDOFF the top's output folder.
The views are never committed, except the Liberty views of both levels,
which `make views` copies into views/ with a header naming their source.
The [[rebuilt]] entries of signoff/hca_lane.toml and signoff/crevasse_hca.toml
hold every fresh build's views to them, within 1% or 0.5 ps a figure, and
`make signoff` builds the hand-off views before the top's run.

The files of each level are listed below.

| view | lane | top |
|---|---|---|
| GDS | hca_lane.gds | crevasse_hca.gds, lanes merged |
| abstract LEF with pins and obstructions | hca_lane.lef | crevasse_hca.lef |
| Liberty at SS, TT and FF | hca_lane_slow.lib, hca_lane_typical.lib, hca_lane_fast.lib | crevasse_hca_slow.lib, crevasse_hca_typical.lib, crevasse_hca_fast.lib |
| final netlist | hca_lane.v | crevasse_hca.v, lanes and banks as cells |
| SPEF at SS, TT and FF | hca_lane_slow.spef, hca_lane_typical.spef, hca_lane_fast.spef | crevasse_hca_slow.spef, crevasse_hca_typical.spef, crevasse_hca_fast.spef |
| SDC of each mode | hca_lane.func.sdc, hca_lane.shift.sdc | crevasse_hca.func.sdc, crevasse_hca.shift.sdc |

Each Liberty view is written by OpenSTA's write_timing_model in a session
of its own corner, on the extracted wires, from the function-mode SDC
without its driving cells, and the lane's view without the window on
cclk_aon, whose real arrival the top supplies. The top's view is written
with the lanes' view of the same corner. write_timing_model sets the SDC's derates aside, so
the arcs carry no OCV and a user derates them as other cells. ASAP7 has
one set of extraction rules, so the three SPEF files of a level hold the
same extraction. The SDC files are the committed constraints with each
clock's reference register, found on the final layout at SS, written in,
so they can be read without the sign-off command's SDC library.

