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

The picture shows the top (lanes 0 to 3 north, 4 to 7 south and mirrored,
the spine of standard cells between them, the four packet buffer banks in
the east column, the ten regional cclk gates at the west end and the cclk
trunks from them), drawn by `make pictures` from the final database of
the rebuilt top after its second function-mode repair (build/top4a,
6_final.odb, of runs/top_eco_4.rst). The signed-off lane's final layout
(runs/hca_lane_route_5.rst) is in doc/pictures/hca_lane_final.png.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review record in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Status

The design is not signed off. RTL froze at commit 3561002; later RTL
changes carry the report that asked for them: the clusterer's truncation
pick and alias lookups (proved equal to the frozen RTL by
`make check-equiv-clusterer`), the top's far lane enable registers, the
registered flags request (proved by `make check-proofs`) and the scan clock
of the lclk and txclk multiplexers taken from after the cclk root.

The lane is signed off: SIGNOFF PASS on signoff/hca_lane.toml, all 28
checks, on its goal outline (157.248 x 104.760 um, 16,473 um2), routed with
slew repair and a 15 ps setup margin on the global routes. The build
machine was replaced on 2026-12-21 and the lane was rebuilt from the
committed flow with the same result (runs/hca_lane_route_5.rst). Its
function-mode constraints carry the -60/+60 ps window of cclk_aon against
cclk, so sign-off times the paths between its two trees with it. Its own
tree targets are not all met: the cclk tree's late arrivals spread over
29.5 ps against 20 ps, and stay pending.

The top is not signed off. The build machine was replaced again on
2026-12-22 and both levels were rebuilt from the committed flow; the lane
came out with the same figures. The top's last stage (eco_fix.tcl,
runs/top_eco_5.rst) now draws the twin trunks again, buffers the scan
clock taps, sets clock offsets at early port and capture registers and
holds the tracks beside the corridor wires, and the flow's shift-mode
sessions time the registers behind the regional gates as sign-off does.
Four tries of that stage were made from one rebuilt database. The first
layout (build/crevasse_hca) passed setup at every corner (+16.8 ps at SS)
and port skew (39.4 ps against 44.6 ps), and lost the 82 router markers
and the short of build/top4a, but its routing check left nine trunks open.
The third (build/top6), which checks the routes before it draws the
corridors, passes routing, parasitics, grid, IR (1.63%), function hold
(+14.1 ps at FF), clock slew and port skew in sign-off, and fails setup
(-319.8 ps at SS) on hold buffers that its repair put on the command
inputs, shift hold (-49.1 ps at SS) and data slew (341.2 ps on 3 pins
against 320 ps), besides the lvs wells item that stays a tool row. The
fourth try, which leaves the command inputs out of that repair
(build/top7, the committed flow), was still routing when the session
ended, so its layout has not been judged. The top's figures in the
table below come from the third layout where it was measured, and from
earlier layouts otherwise, as each row says.

## Targets and measured results

Each target of the requirements is listed below with its measured figure
and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| bench hits per cycle (backlog) | at least 1.0 | 1.0000 | signoff bench, runs/hca_lane_signoff_1.rst |
| setup and hold, every mode and corner, lane | no violation | setup +1.7 ps func SS, hold +5.0 ps func FF, every mode and corner passes | runs/hca_lane_route_5.rst |
| setup and hold, top | no violation | setup func SS -319.8 ps (32 endpoints, command inputs), func TT -84.9 ps, func FF passes; hold func passes (+14.1 ps at FF); shift hold -49.1 ps SS, -43.1 ps TT, -39.6 ps FF | sign-off of the third layout of runs/top_eco_5.rst (build/top6) |
| lane cells | about 24,000 placed (47,300 synthesized in the corrected plan) | 48,049 placed, 49,196 synthesized | runs/hca_lane_route_3.rst |
| block cells | about 209,000 placed | 428,549 placed (8 x 48,772 in the lanes and 38,373 at the top, fill, decap and taps aside) | sign-off placed_cells, runs/hca_lane_signoff_1.rst and runs/top_signoff_1.rst |
| synthesized cells, lane / top | 95,000 / 56,000 at most | 49,196 / 27,950 | sign-off size check, runs/signoff.csv |
| cclk flops behind a regional gate | at least 90% | 98.08% (50,014 of 50,993) | `make check-gated-share-placed` on the lane's final and the top's tree database |
| SLVT share of cells | at most 32% | 2.30% | `make check-vt-share-placed`, same databases |
| lane utilization | 52% routed | 51.04% routed | sign-off utilisation_pct, runs/hca_lane_route_5.rst |
| top plain channels | 12 um at most | 10.368 um | `make check-utilization` |
| partition outline | 3:2, long side on the link edge, die area at most 16,500 um2 | 157.248 x 104.760 um, 16,473 um2 (goals pass) | runs/hca_lane_route_3.rst |
| cclk insertion delay | at most 595 ps | latest sink 654.3 ps late with OCV (u_event/u_flags/report_tag[37]) | `make check-clock-latency` on the third layout's sign-off output, runs/top_eco_5.rst |
| cclk skew, block / partition | 100 ps / 80 ps | 291.3 ps / 117.6 to 122.4 ps (common tree removed, OCV) | `make check-clock-latency`, as above |
| regional gate latency from the port | at most 150 ps | 55.2 to 57.6 ps late with OCV | `make check-clock-latency`, as above |
| lclk and txclk insertion / skew | 350 ps / 80 ps | lclk0 to 7 191.8 to 192.7 ps, skew 28.0 ps; txclk 157.8 ps, skew 18.5 ps | `make check-clock-latency` on the third layout's sign-off output, runs/top_eco_5.rst |
| idle power | at most 15% of full load | 10.88% (11.67 of 107.33 mW standard-cell power at SS, 500 to 2000 ns), on the third layout of runs/top_eco_5.rst and the lane's sign-off output | `make check-idle-power` on the third layout's sign-off output |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.28% (1.77 mV) on the goal outline; top 1.63% (10.3 mV) on VDD and 1.37% on VSS at the 420 bump points of each rail | runs/hca_lane_route_5.rst, sign-off of the third layout of runs/top_eco_5.rst |
| every n-well tied to a tap | no untied well | 3,949 n-well regions of the top's GDS (lanes included), none untied; signoff lvs wells fails, see below | `make check-well-taps` |
| mutants caught, all / control | 85% / 70% | top 93.3% / 95.0% (survivors 3, 28, 92); lane 93.3% / 95.0% (13, 15, 98); each survivor is shown unobservable at the ports in doc/verification.rst section 6 | `signoff run ... --only lock,design,bench,coverage,mutants` at both levels on commit 0b6f4d1 |
| scan shift through every chain | every chain shifts | all 36 chains (56,182 flops) shift on the final top of build/top4a with the lane's final netlist in every lane's place (7,722 s in Icarus); a copy with u_lane5/scan_out[2] left open (top chain 22) and a lane netlist with one flop's scan enable tied low each fail | `make check-scan-full SCAN_FULL_DB=build/top4a/6_final.odb`, tests/scan/scan_faults.py, runs/top_eco_4.rst |
| no control output unknown after reset | none unknown | pass, 8,467 checked edges | `make check-xprop` |
| coverage of lines and branches | 90% | top 100% of lines, 98.9% of branches; lane 100% and 98.7% | sign-off of the first layout of runs/top_eco_5.rst, lane run of doc/verification.rst section 6 |
| flat timing across the hierarchy | no violation | third layout: func SS setup -289.4 ps (command inputs), crossing setup -26.7 ps (cclk_rst_n to lane 7's reset synchronizer), hold +22.0 ps; func FF setup +74.1 ps, hold +2.2 ps; shift FF hold -19.8 ps; shift SS not run | `make check-flat-timing-*` on the third layout's sign-off output, runs/top_eco_5.rst |

The lane is about twice its planned size because the plan's structures need
6,545 flip-flops and ASAP7 has no flop with an enable, so the die is
758.6 x 272.2 um instead of about 600 x 220 um and the trunk to the far
lanes is about 613 um instead of the plan's 485 um. The clock insertion
miss follows from it and from trunks that are not yet drawn as planned
(doc/plan.rst section 5.6).

Open misses stand in signoff/pending. The flat checks (scripts/flat_timing.tcl,
scripts/clock_latency.tcl and scripts/idle_power, `make check-flat`) read
both levels' sign-off outputs. The flat timing figures above come from
the sign-off output of build/top4a and the rebuilt lane's
(runs/hca_lane_route_5.rst); the function-mode FF run has no crossing-hold
line, and the idle power row still comes from the earlier layout
(runs/top_signoff_1.rst). On build/top4a the clock latency check first
stopped on a lane's link FIFO register that its tree walk reached
through the scan clock tap of the lane's lclk multiplexer, which
function mode holds off; the walk now skips arcs that the mode's case
analysis holds constant, and its second run gave the clock rows above.
`make check-failures` feeds the flat checks seven
broken inputs and the well-tap check one, and each case failed as it
should when it was run.

The top's lvs check fails its wells item on the n-wells of the eight
lanes: it counts each of the 198 n-well strips of every lane (1,584) as
reaching no tap, while it traces the lanes only to their pins, and the
lane's own run passes wells on the same GDS. This is listed as a tool
limitation in signoff/pending, and scripts/well_taps.py stands in for it:
it flattens every n-well of the merged GDS and finds each one touching a
tap cell's n-well.

CI (`make -j3 ci`) took 14 minutes 47 seconds on a clean clone of commit
77a9ef9 with the machine otherwise idle, and 28 minutes 12 seconds on
commit bdc1b8d while the top's ECO route shared the machine. The lane's flow in CI stops at global
placement. The top's mutants check is the longest part (1,566 s at -j 6
beside a routing run), so since commit a981838 the top's CI sign-off runs
with 8 jobs. CI (.ci/run with an empty HOME) then passed on a clean clone
of commit 180ba13 in 21 minutes 11 seconds, with the machine otherwise
idle, and on a clean clone of commit c227f64 in 15 minutes 5 seconds
while a 10-thread routing run shared the machine.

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
| `make lane-gds lane-views`, `make top-gds` | each level through its clock trees, routing, repair on the routed database, fill and GDS, and the lane's hand-off views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make checks` | the project's own checks: four-state simulation, gated-flop and SLVT shares, utilization and channels, flat timing, clock latency, idle power, well taps and the lane's trees |
| `make pictures` | the layout pictures in doc/pictures |
| `make handoff` | the hand-off views of both levels from their final databases |

## Hand-off views

`make handoff` writes the views of both levels from their final databases
into build/hca_lane/handoff and build/crevasse_hca/handoff. LANE_BUILD and
TOP_BUILD name the build folders and TOP_HANDOFF the top's output folder.
The views are never committed.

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

