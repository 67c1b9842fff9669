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
it from build/crevasse_hca/6_final.odb of runs/top_eco_9.rst. The lane's
final layout is in doc/pictures/hca_lane_final.png.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review record in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Status

The design is not signed off. The top's sign-off is open on the lvs wells
item, and two own checks miss their targets, as listed below.

Main's layout is the one that `make signoff` built on commit 19ac07e (RTL
of 271e512, with the reset and truncation mends) from an empty build folder
(runs/make_signoff_3.rst), with the top's last stage, eco_close, as of
commit bf6c6c5 run on its routed top (runs/top_eco_9.rst). The lane's
layout is that build's. The lane's RTL on main synthesizes to the same
netlist as on 19ac07e, since the register that only the assertion
far_reach reads stands outside synthesis (commit 9eccf94). Rebuilt from
an empty folder on 9eccf94, the lane gave the committed views byte for
byte and SIGNOFF PASS with its recorded figures (runs/clean_build_1.rst).
make signoff on fc44f7a from an empty folder, inside a memory limit of
23 GiB, built both levels again: the lane gave SIGNOFF PASS with its
recorded figures, and the top's hand-off views equal views/ (the top's
rebuilt check, 3 of 3), but the top's sign-off run was killed for lack of
memory before its verdict (runs/make_signoff_4.rst).

* hca_lane: SIGNOFF PASS on signoff/hca_lane.toml, 30 checks, on the
  lane's GDS as it stands (runs/top_eco_9.rst, section 4): setup +7.3 ps
  at SS, hold +4.5 ps at FF, utilization 51.85%.
* crevasse_hca: SIGNOFF OPEN on signoff/crevasse_hca.toml, 30 checks
  passed (routing, drc, slack, clocks, crossings, gatesim, levels and
  record among them) and lvs open on its wells item alone, the 'tool:'
  row below: setup +9.2 ps at SS, hold +8.3 ps (function FF) and +4.9 ps
  (shift FF), cclk port registers 34.1 ps from the mean, clock slew
  53.1 ps (runs/top_eco_9.rst, section 3).
* Own checks on main's layout, from the output of a sign-off run of the
  same database (runs/top_eco_9.rst, section 5): cclk insertion 556.0 ps
  (PASS), cclk skew inside the lanes 76.0 to 79.5 ps (PASS) and across
  the block 182.3 ps against 100 ps (FAIL, a listed miss; its best figure
  before was 188.6 ps), flat timing in function mode at SS (setup +2.0 ps,
  hold +18.7 ps, PASS) and in shift mode (PASS), flat function hold at FF
  -11.2 ps (FAIL, a listed miss; -11.6 ps before the RTL mends), idle
  power 11.26% of full load (PASS), the two cclk pins of each lane within
  9.0 ps (PASS); gated share, SLVT share, utilization
  and channels, well taps and the lclk and txclk trees pass.

What stays open is listed in signoff/pending: the lvs wells item, a
'tool:' row (the check counts the lanes' n-wells as untied while it
traces the lanes only to their pins; scripts/well_taps.py stands in and
finds every n-well region of the merged GDS tied); the cclk skew across
the block, which the region trees below trunks of about 600 um set
(review D1 and D2); and flat function hold at FF on the command inputs,
whose port budget the flat design refers to the mean over every cclk
register while sign-off refers it to the top's own registers.

A weakness of the top's flow: clock_leaves.tcl (in the eco_shift stage)
hangs each copy of a split clock leaf on the leaf buffer's input net
wherever the copy's registers lie, and no later stage stops on the slew
that this can leave on that net. On main's layout no pin is over the
limit. On a top built on the lane of other RTL (commit 7acb838, whose
lane synthesized 48 more cells) it left clock_leaf_9/A at 0.3618 ns
against 0.32 ns at SS, and sign-off's electrical check failed
(runs/clean_build_1.rst).

The top's last stage, eco_close (flow/top/eco_close*.tcl), repairs the
routed top: port registers' clock offsets, long wires on setup paths,
early clock leaves, late registers' offset buffers, delay buffers on the
scan inputs into the lanes and hold, routed incrementally with the trunks'
wires kept, the database written before extraction; then flavor swaps:
the lanes' always-on trunks, setup and hold, port registers' clock leaves
and shift-mode hold. eco_close_patches*.tcl are no longer part of the
flow: they redrew the router's patches on a database written after
extraction, and run at commit a2a005a (runs/top_eco_8.rst).

Release 1.0 (below) is the layout of runs/top_eco_6.rst, before the RTL
mends; its figures are given beside main's in the table.

## Targets and measured results

Each target of the requirements is listed below with its figure on main's
layout (runs/top_eco_9.rst: the sign-off runs of both levels and the own
checks of that record) and on the release 1.0 layout (runs/top_eco_6.rst
and runs/release_make_signoff_1.rst).

| target | limit | main | release 1.0 | measured by |
|---|---|---|---|---|
| bench hits per cycle (backlog) | at least 1.0 | 1.0000 | 1.0000 | sign-off bench at both levels |
| setup and hold, every mode and corner, lane | no violation | setup +7.3 ps func SS, hold +4.5 ps func and shift FF | setup +1.7 ps, hold +5.0 ps | sign-off slack of the lane |
| setup and hold, every mode and corner, top | no violation | setup +9.2 ps func SS; hold +8.3 ps func FF, +4.9 ps shift FF; every mode and corner passes | setup +2.4 ps func SS, hold +2.5 ps | sign-off slack of the top |
| lane cells | about 24,000 placed (47,300 synthesized in the corrected plan) | 50,414 placed, 49,868 synthesized | not recorded; 49,093 placed before the mends (runs/make_signoff_2.rst) | sign-off placed_cells and size of the lane |
| block cells | about 209,000 placed | 446,172 placed (8 x 50,414 in the lanes and 42,860 at the top, fill, decap and taps aside) | not recorded; 433,142 placed before the mends (runs/make_signoff_2.rst) | sign-off placed_cells at both levels |
| synthesized cells, lane / top | 95,000 / 56,000 at most | 49,868 / 28,993 | not recorded; 49,196 / 27,950 before the mends (runs/make_signoff_2.rst) | sign-off size check, runs/signoff.csv |
| cclk flops behind a regional gate | at least 90% | 98.08% (50,527 of 51,514) | 98.08% (runs/top_eco_6.rst) | `make check-gated-share-placed` |
| SLVT share of cells | at most 32% | 0.86% (3,677 of 426,955) | 0.49% | `make check-vt-share-placed` |
| lane utilization | 52% routed | 51.85% routed | 51.04% | sign-off utilisation_pct of the lane |
| top plain channels | 12 um at most | 10.368 um | 10.368 um | `make check-utilization` |
| partition outline | 3:2, long side on the link edge, die area at most 16,500 um2 | 157.248 x 104.760 um, 16,473 um2 (goals pass) | the same | sign-off goals of the lane |
| top die area | at most 196,000 um2 | 732.672 x 264.060 um, 193,469 um2 | the same | sign-off placement of the top |
| cclk insertion delay | at most 595 ps | 556.0 ps late with OCV (u_event/u_flags/report_tag[42]), PASS | 653.8 ps, FAIL | `make check-clock-latency` |
| cclk skew, block / partition | 100 ps / 80 ps | 182.3 ps, FAIL (a listed miss; 188.6 ps before the RTL mends) / 76.0 to 79.5 ps, PASS (common tree removed, OCV) | 290.9 ps / 117.3 to 120.3 ps | as above |
| regional gate latency from the port | at most 150 ps | 55.1 to 59.1 ps late with OCV | 55.1 to 57.5 ps | as above |
| the two cclk pins of a lane | within 10 ps | within 9.0 ps at SS and 5.2 ps at FF | 3.4 ps at SS, 2.7 ps at FF | `make trunk-table` (doc/plan/trunk_table.rst gives main's layout) |
| cclk port registers from the mean | 44.6 ps | 34.1 ps SS, 29.8 ps TT, 28.7 ps FF | 31.0, 25.9 and 23.5 ps | sign-off clocks |
| clock slew | 60 ps at TT | 53.1 ps | 51.0 ps | as above |
| lclk and txclk insertion / skew | 350 ps / 80 ps | lclk0 to 7 193.3 to 194.1 ps, skew 31.7 ps; txclk 155.9 ps, skew 18.1 ps | lclk 191.8 to 192.8 ps, skew 28.0 ps; txclk 157.2 ps, skew 18.3 ps | `make check-clock-latency` |
| idle power | at most 15% of full load | 11.26% (12.25 of 108.83 mW standard-cell power at SS, 500 to 2000 ns) | 10.87% (11.67 of 107.31 mW standard-cell power at SS, 500 to 2000 ns) | `make check-idle-power` |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.25% (VDD) and 0.32% (VSS); top 1.64% (10.3 mV) on VDD and 1.37% (8.6 mV) on VSS at the 420 bump points of each rail | lane 0.28%; top 1.63% (VDD) and 1.37% (VSS) | sign-off ir at both levels |
| every n-well tied to a tap | no untied well | 3,841 n-well regions of the top's GDS, none untied; signoff lvs wells fails (the 'tool:' row) | the same | `make check-well-taps` |
| DRC of the top | no marker | pass on the windows that the check draws (3,735 s); 0 database wires missing from the GDS | pass on the 400 windows of the die's 1,998 that the check draws | sign-off drc |
| mutants caught, all / control | 85% / 70% | top 93.3% / 95.0% (survivors 3, 28, 92); lane 93.3% / 95.0% (survivors 13, 15, 99) | top 93.3% / 95.0% (survivors 3, 28, 92); lane 93.3% / 95.0% (13, 15, 98); each survivor is shown unobservable at the ports in doc/verification.rst section 6 | sign-off mutants at both levels |
| scan shift through every chain | every chain shifts | all 36 chains (56,702 flops) shift with the lane's final netlist in every lane's place (6,111 s in Icarus) | all 36 chains (56,182 flops) shift; a copy with u_lane5/scan_out[2] left open and a lane netlist with one flop's scan enable tied low each failed when tests/scan/scan_faults.py was last run (runs/top_eco_4.rst) | `make check-scan-full` |
| no control output unknown after reset | none unknown | pass, 8,467 checked edges, none unknown, on the RTL of the mends | pass | `make check-xprop` |
| coverage of lines and branches | 90% | top 100% of lines, 98.9% of branches; lane 100% and 98.7% | top 100% / 98.9%; lane 100% / 98.7% | sign-off coverage |
| flat timing across the hierarchy | no violation | func SS setup +2.0 ps, hold +18.7 ps; func FF setup +210.1 ps, hold -11.2 ps (FAIL: u_cmd's command inputs, see Status; -11.6 ps before the RTL mends); shift SS and FF pass (hold +27.1 and +5.8 ps) | func SS setup -6.9 ps, hold -7.4 ps; func FF setup +218.6 ps, hold -20.3 ps; shift passes | `make check-flat-timing-*` |

The lane is about twice its planned size because the plan's structures need
6,545 flip-flops and ASAP7 has no flop with an enable, so the die is
732.7 x 264.1 um instead of about 600 x 220 um and the trunk to the far
lanes is about 600 um instead of the plan's 485 um (doc/plan.rst section 5).

The flat checks (scripts/flat_timing.tcl, scripts/clock_latency.tcl and
scripts/idle_power, `make check-flat`) read both levels' sign-off outputs;
main's figures above come from the output of `signoff run
signoff/crevasse_hca.toml --only corners,parasitics,slack,clocks,electrical`
on main's final database, which the full run read too, with the lane's
full run, and the release layout's from the output of a sign-off run of
its database (build/signoff/top_record). `make check-failures`
feeds the flat checks seven broken inputs and the well-tap check one, and
each case failed as it should when it was run.

The own checks run side by side (`make signoff` runs `make -j4 -k
checks`), and each one that loads a whole level, the flat checks, idle
power, the full scan shift, the well taps, the lane's trees and the placed
databases, runs under scripts/mem_budget with a reservation in GiB
(scripts/checks.mk). It starts only once its reservation and those of the
checks running fit in the machine's memory, or its control group's limit,
less 3 GiB; on a machine of 23 GiB two flat-design checks of 7 GiB run at
once, and the others wait. The peak of each check's process tree,
sampled each second, is written to build/checks/mem_budget.log. `make mem-budget-test` (in CI) runs jobs
under small budgets and shows that jobs that do not fit run one after the
other and jobs that fit run side by side. Waiting jobs are not served in
the order they came.

Memory is not yet budgeted for the sign-off runs: `make signoff` runs
`signoff run` at SIGNOFF_THREADS (8) jobs, and in a make signoff inside a
23 GiB limit the top's run was killed for lack of memory after about 10
minutes (runs/make_signoff_4.rst). The own checks of that run then went
on under the budget: those that had ended when the record was written gave
main's figures and none was killed, while two flat checks that did not fit
waited; idle power and the scan shift had not yet ended.

The top's lvs check fails its wells item on the n-wells of the eight
lanes: it counts the lanes' n-well strips as reaching no tap, while it
traces the lanes only to their pins, and the lane's own run passes wells on
the same GDS. This is listed as a tool limitation in signoff/pending, and
scripts/well_taps.py stands in for it: it flattens every n-well of the
merged GDS and finds each one touching a tap cell's n-well.

CI (`make -j3 ci`, through .ci/run with an empty HOME) passed on a clean
clone of commit fc44f7a in 17 minutes 48 seconds, beside the make signoff
of runs/make_signoff_4.rst; the commits after it change only documents. The lane's flow in CI stops at global placement, and the top's
at synthesis, each with its early sign-off.

## Release 1.0

Release 1.0 holds the RTL of both levels (frozen at commit 3561002, with the
later changes listed below), the reference model and bench cases, the
testbench, the constraints of both modes, the flows of both levels from
synthesis to GDS with their floorplans, clock trunks, power grid and ECO
stages, the own checks, the committed Liberty views of both levels in
views/, and the documents. Its figures come from the build of
runs/top_eco_6.rst, and the release column of the table above was written
from that build's sign-off and own-check outputs.

The RTL changed after the freeze in these places: the clusterer's truncation
pick and alias lookups (proved equal to the frozen RTL by `make
check-equiv-clusterer`), the top's far lane enable registers, the registered
flags request (proved by `make check-proofs`), the scan clock of the lclk
and txclk multiplexers taken from after the cclk root, and the reset and
truncation mends of commit 271e512 (reset crossings of the link and output
FIFOs, out_valid and the sent count in a txclk reset, the tag in progress
lapsing at close_tag, and the truncation windows of the lane and the top),
which main's layout holds.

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

* The top's last stage, eco_close, on the routed top (runs/top_eco_8.rst,
  runs/top_eco_9.rst): see Status. On main's layout it took setup from
  -37.9 ps to +9.2 ps at SS, cclk port skew from 106.8 ps to 34.1 ps, the
  cclk skew inside the lanes from 83.4 to 86.7 ps to 76.0 to 79.5 ps and
  across the block from 265.5 ps to 182.3 ps, and flat function hold at
  SS from -3.9 ps to +18.7 ps.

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
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (4 h 29 min in runs/release_make_signoff_1.rst; 2 h 42 min after the lane's tree in runs/make_signoff_2.rst, on another machine; 4 h 31 min to the hand-off views of both levels in runs/make_signoff_4.rst) |
| `make checks` | the project's own checks: the flags proof, the clusterer's equivalence to its frozen revision, four-state simulation, gated-flop and SLVT shares, utilization and channels, flat timing, clock latency, idle power, well taps, the lane's trees and the scan shift through all 36 chains of the final netlists (`make check-scan-full`); at any job count, each check that loads a whole level waits until its memory reservation fits (scripts/mem_budget, below) |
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

