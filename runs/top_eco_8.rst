.. ==========================================================================
.. top_eco_8.rst  last repairs on the top's final routes (eco_close stage)
.. ==========================================================================

=====================================================================
Top: a scripted ECO on the final routes, routed incrementally
=====================================================================

This record covers the top's new last flow stage, 5_7_eco_close
(flow/top/eco_close.tcl, eco_close_ports.tcl and eco_close_shift.tcl with
eco_close_taps.tcl, commit cfab2b9), run on the database that make signoff
built on commit 19ac07e (runs/make_signoff_3.rst, RTL of 271e512), and the
sign-off of the result. The lane's layout is unchanged.

1. What sign-off found on the layout before
===========================================

The top's sign-off on runs/make_signoff_3.rst failed slack and clocks
(report build/signoff/crevasse_hca of that run, and a timing session of
this record on its 5_6_eco_vt.odb with the flow's 5_5_eco_fix.spef)::

    setup/func/SS      -37.9 ps  u_lane3/cfg_rdata[26] to u_cmd/read_data[26]; 35 endpoints miss
    hold/func/FF       -13.2 ps  cmd_data[2] to u_cmd/write_data[2]
    hold/shift/FF      -16.0 ps  cmd_data[2] to u_cmd/write_data[2]; -2.0 ps out_ready to u_event/u_tx/abort
    port_skew/SS/cclk  106.8 ps  u_cmd/address[4] at 565 ps, mean 458.2 ps; 6 of 67 port registers over 44.6 ps
    slew/TT            62.5 ps   u_cmd/write_data[2]/CLK

The paths, read in that session:

* Read data. Lane 3's cfg_rdata pin lies at x = 570 um and u_cmd's read
  multiplexer at x = 99 um. Placement put five buffers on the way; the last,
  a BUFx2 at x = 210 um, drives 111 um of wire: 81.6 ps on the wire, 262.9 ps
  of slew at the AO22 behind it, which then takes 91.3 ps.
* Reply queue. 33 endpoints of u_cmd's reply queue missed by up to 25.3 ps
  from hop_valid at x = 567 um, through BUFx6f repeaters about 115 um apart
  (75 to 93 ps each), a BUFx24 with 89 loads and, on each endpoint, a hold
  buffer that an earlier hold repair had put there.
* Port skew. clock_offsets.tcl (in eco_fix.tcl) had put two setup_delay
  BUFx2 in front of each of six u_cmd port registers (address[4], [6], [7],
  opcode[2], state[4], command_id[7]) while their new nets had no
  parasitics; routed, the two buffers in front of address[4] took 128 ps at
  SS.
* Hold. The flow's sessions read the SDC before the parasitics, so the
  register that at_mean_arrival chose as the mean cclk arrival
  (u_cmd/address[3]) was chosen without wires; routed, it lay later than the
  mean. The flow read function-mode hold -4.2 ps at FF where sign-off read
  -13.2 ps. Read after the parasitics, the same session read -12.0 ps, and
  shift mode -2.1 ps on out_ready to u_event/u_tx/abort where sign-off had
  read -2.0 ps.

2. The stage
============

eco_close.tcl reads 5_6_eco_vt.odb with 5_5_eco_fix.spef (eco_vt.tcl's
swaps change no wire) and then the SDC, and in one ECO (eco_begin and
eco_end of eco_common.tcl):

1. takes out the setup_delay buffers in front of port registers later than
   80% of the bound (12 buffers, 6 registers);
2. takes out hold buffers on paths under 10 ps of setup where every
   endpoint they reach keeps 8 ps of hold plus their delay (12 of 18);
3. splits nets of at most two loads on paths under 10 ps of setup whose
   wire takes more than 40 ps at SS, with a BUFx6f halfway (3 nets:
   u_cmd/_2815_/B1 81.6 ps, place11529/A 51.9 ps, place9955/A 42.3 ps);
4. puts BUFx2 hold buffers in front of the pin of each hold miss's path
   whose setup paths keep the most slack, at least 80 ps (20 buffers in
   three rounds, on the cmd_data inputs' own branches ahead of the
   multiplexers);
5. legalizes the 23 new cells around the others, takes up the wires of the
   27 nets that changed, routes them (global route incremental, detailed
   route on the routed die), checks that none of the 79 trunk nets' wires
   changed, and extracts;
6. swaps flavors on the extracted routes: setup (faster), hold (slower),
   clock offset buffers whose registers see more than 52 ps of slew at SS
   (to SL).

eco_close_ports.tcl then gives the clock leaf buffer of each port register
later than 80% of the bound the next faster flavor, and eco_close_shift.tcl
runs eco_vt_shift.tcl's shift-mode hold swaps on the result, with the SDC
read after the parasitics, followed by eco_close_taps.tcl: the txclk
multiplexer's two scan taps, which carry the scan clock alone, take the SL
flavor where a shift-mode hold miss's capture clock runs through them.

3. Runs
=======

All runs read build/crevasse_hca/5_6_eco_vt.odb of runs/make_signoff_3.rst
at 8 threads, in a scratch folder holding links to its inputs.

* A first test removed the two setup_delay buffers of address[4] alone and
  routed the die incrementally; it was stopped in its second detailed
  routing iteration (9 violations after the first, 10 min a pass) once the
  stage itself was ready, and gave no verdict on the trunks.
* Version 1 split every net whose wire took more than 30 ps, and put 20
  buffers on single loads of one 89-load net; it was stopped before
  routing and the split limited to nets of at most two loads and 40 ps.
* Version 2 used the resizer's hold repair (repair_timing -hold, 8 ps).
  Routed: 0 violations after four passes, the 79 trunk nets' wires
  unchanged. Extracted: setup -176.2 ps at SS; after 78 flavor swaps -47.1
  ps on cmd_valid to u_cmd/address[0]: the resizer had put its buffers at
  the registers' data pins, behind the multiplexers where cmd_valid's
  setup path joins (hold23390, 55.4 ps at SS).
* Version 3, with the hold buffers on the inputs' own branches, stopped
  twice in the hold rounds: once in OpenSTA (a path end read after a slack
  query had updated the timer) and once on a path's input port taken for
  a cell pin; both were mended in the script.
* Version 3 then ran through (about 28 min; the detailed route 16 min 46 s
  in four passes, 192, 6, 2 and 0 violations)::

    [INFO FLW-0391] final routes     setup slow   -37.9 ps  tns    -448.6 ps  hold fast  -12.0 ps  hold slow    3.8 ps
    [INFO FLW-0391] port clocks      setup slow   -37.9 ps  tns    -573.8 ps  hold fast  -12.0 ps  hold slow    0.1 ps
    [INFO FLW-0391] hold buffers     setup slow   -37.9 ps  tns    -388.4 ps  hold fast  -12.0 ps  hold slow    0.1 ps
    [INFO FLW-0391] long wires       setup slow    -1.2 ps  tns      -1.2 ps  hold fast  -12.0 ps  hold slow    0.1 ps
    [INFO FLW-0391] hold round 3     setup slow    -1.2 ps  tns      -1.2 ps  hold fast    8.1 ps  hold slow   39.6 ps
    [INFO FLW-0801] detailed routing left 0 violations
    [INFO FLW-0801] 79 trunk nets keep their wires
    [INFO FLW-0391] extracted        setup slow   -16.3 ps  tns    -134.0 ps  hold fast    7.6 ps  hold slow   40.8 ps
    [INFO FLW-0391] swaps            setup slow    15.1 ps  tns       0.0 ps  hold fast    7.6 ps  hold slow   40.8 ps
    [INFO FLW-0801] port registers of cclk: worst 45.0 ps from the mean at slow (u_event/u_fifo/storage[0][51]$_DFFE_PP_/CLK), bound 44.6 ps

  The setup figures before routing are optimistic: the new nets have no
  parasitics until they are extracted.
* The port register u_event/u_fifo/storage[0][51] (scan_in reaches it) had
  stood at 44.5 ps from the mean before, and sign-off had passed it; the
  stage's clock changes moved the mean. eco_close_ports.tcl, written then,
  gave the leaf buffers of it and of storage[4][4] (42.4 ps) the SL
  flavor: worst 34.9 ps, setup and hold unchanged.
* Shift mode: eco_vt_shift.tcl's swaps left -2.1 ps at FF on out_ready to
  u_event/u_tx/abort, whose data cells were all of the R flavor already;
  eco_close_taps.tcl, written then, swapped the two scan taps and left
  +2.0 ps at FF.

The stage's three sessions in the flow are these scripts as committed in
cfab2b9; the build's 5_7_eco_close*.odb are the outputs of the runs above
(eco_close.tcl's database written under the name 5_7_eco_close_route.odb,
as the committed script writes it), copied into build/crevasse_hca, after
which ``make top-gds views-top NUM_CORES=8`` wrote the final database, the
GDS and the views. The header comment of eco_close.tcl was edited after
the run. eco_vt_shift.tcl's own session is unchanged: ``make top-eco-vt``
after its first edit wrote 5_6_eco_vt.odb, 5_6_eco_vt_func.odb and
func_setup_slack_vt.tcl byte for byte as before (md5 compared); its second
edit adds only the eco_close branch.

4. Sign-off
===========

``signoff run signoff/crevasse_hca.toml --only
corners,parasitics,slack,clocks,electrical --out build/signoff/top_timing``
on the final database::

    setup/func/SS    +15.1 ps  u_event/u_buffer/g_bank[3].u_ram/u_macro/rd_out[45] to u_event/u_fifo/end_flags[6]
    hold/func/FF      +9.7 ps  report_tag[11] to u_event/u_flags/flags[151]
    hold/func/TT     +24.2 ps
    hold/shift/FF     +1.7 ps  out_ready to u_event/u_tx/abort (TT +8.2 ps, SS +18.9 ps)
    port_skew/SS/cclk 34.9 ps  u_event/u_fifo/storage[0][51] (TT 30.4, FF 29.1 ps); 0 of 67 over 44.6 ps
    slew/TT           53.0 ps  u_merge/g_half[0].u_node/bias[4]/CLK (limit 60)

slack and clocks failed there only on their four pending rows, under which
nothing failed any more; the rows went (commit 134016b).

The full run (``signoff run signoff/crevasse_hca.toml -j 8``, default
output build/signoff/crevasse_hca) on commit 134016b failed its routing
check with 41,448 markers (37,677 minimum area on M2 to M4, 2,832 corner
spacing, the three covered corridor ends on M7); it was stopped then. See
section 5.

5. The router's patches
=======================

The DEF of 5_7_eco_close_route.odb held 468 RECT patches where that of
5_6_eco_vt.odb held 64,889. eco_close.tcl writes its database at the end
of the session, after extract_parasitics and the flavor swaps, and the
extraction drops the router's patches (sign-off's own help says so: "Write
the database and the DEF before extract_parasitics, which drops the
router's patches"); eco_route.tcl and eco_fix.tcl write theirs before the
extraction. This was read only after the runs below.

The stopgap in the flow (eco_close_patches.tcl, commits 238864d and
a2a005a) lists the patches of every net from the DEF of the stage's input
and, after the route, draws each one again whose anchor lies on a shape of
its net or that touches one, then gives each group of touching shapes
under its layer's minimum area, on the 50 nets that the stage changed, a
patch along the layer's direction:

============================================  =========================================
version                                       routing check (signoff run --only routing)
============================================  =========================================
238864d (anchor on a shape only)              60 markers: 9 at the corridor covers, 38 minimum area, 13 corner spacing
a2a005a (touching too; minimum-area patches)  13 corner spacing markers (M3 10, M4 2, M5 1), in the full run
============================================  =========================================

    [INFO FLW-0824] 64331 route patches drawn again, 54 left out on nets that the router moved, 36 on nets without wires
    [INFO FLW-0826] 50 nets changed by the stage, 46 patches for minimum area

The 46 patches lie at the places of the 238864d check's minimum-area
markers. The corner spacing markers lie beside the nets that the stage
routed again (clknet_leaf_32 and _33 of the always-on tree against u_cmd
nets, hold_close nets, port_delay_clk23028). The fix is to write the routed
database before the extraction and run the swaps in a session that loads
it; the patch sessions are then not needed. It was not run: a new route
and a full sign-off did not fit the session.

The full run on commit a2a005a (build/signoff/crevasse_hca)::

signoff 1.6d: crevasse_hca, 28 passed, 3 failed::

    PASS  slack        36 of 36 items    PASS  clocks      13 of 13 items
    PASS  crossings    10 of 10 items    PASS  gatesim     24 of 24 items
    PASS  rebuilt, levels (lane PASS in build/signoff/hca_lane), record, mutants, ir, power, bench, coverage
    FAIL  routing      rules/Corner_Spacing M3 10, M4 2, M5 1
    FAIL  drc          gds/wires (6), rule/M3.S.6 (10 places, the same corners), 3,623 s
    FAIL  lvs          gds/wires (6 database wires on M2 not in the GDS); wells (the 'tool:' row)
    figures: cell_area_um2=5102 wire_length_um=6.1608e+05 power_mw=204.75 setup_slack_ns=0.015094 hold_slack_ns=0.001562
    SIGNOFF FAIL crevasse_hca (not signed off): 28 passed; failed: routing, drc, lvs

The lane's sign-off at the start of this session (commit 7aebb7c, whose
lane inputs are those of this layout): SIGNOFF PASS, 30 checks.

6. Own checks
=============

``make -k -j3 check-flat`` on the full run's outputs::

    clock_insertion_ps cclk max 568.3 limit 595 PASS
    clock_skew_ps cclk block 265.4 limit 100 FAIL
    clock_skew_ps cclk u_lane0..7 83.4 to 86.6 limit 80 FAIL
    clock_insertion_ps txclk max 155.9, skew 18.1; lclk 193.6 to 194.1, skew 31.7 PASS
    flat_timing setup func SS wns_ps 2.3 PASS (u_lane3 cfg_rdata[16] to u_cmd/read_data[16])
    flat_timing hold func SS wns_ps -3.6 FAIL, func FF -10.9 FAIL (scan_in into u_lane*/u_clusterer/u_trunc/reported[53]/SI)
    flat_timing shift SS and FF PASS (hold +27.1 and +5.8 ps)

The idle power check (about 40 minutes of netlist simulation) was started
and not waited for. Earlier in the session, on the first final database of
the stage (the same cells, before the patch sessions): gated share 98.08%,
SLVT share 0.86%, utilization and channels, well taps PASS, and ``make
check-scan-full``: 36 of 36 chains shift (56,702 flops, 5,337 s). CI
(.ci/run, empty HOME) passed in 17 min 31 s on a clean clone of the tree of
commit a2a005a.

7. Not done
===========

- The stage's first version of the hold step (the resizer's repair) and
  the stopped test are not kept; the committed stage is the one of the run
  above.
- The flow's other sessions (eco_route.tcl, eco_fix.tcl, eco_vt.tcl) still
  read the SDC before the parasitics; eco_close.tcl, which runs last,
  corrects for it.
- eco_close.tcl still writes its database after the extraction; the
  routing markers and the database wires missing from the GDS are open
  (signoff/pending). The cause of the latter was not traced.
- The stage ran in a scratch folder and its outputs were copied into
  build/crevasse_hca; ``make top-eco-close`` was not run as such on this
  machine. The shift-mode hold margin is thin (+1.6 ps at FF at sign-off).
