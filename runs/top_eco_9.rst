.. ==========================================================================
.. top_eco_9.rst  eco_close with the routed database written before
..                extraction, then the cclk skew and scan input repairs
.. ==========================================================================

=====================================================================
Top: the eco_close stage mended at its cause, then skew and hold
=====================================================================

This record covers the top's layout for the reset and truncation mends of
the RTL (commit 271e512): two builds of the top's last flow stage,
5_7_eco_close, on the database that make signoff built on commit 19ac07e
(build/crevasse_hca/5_6_eco_vt.odb of runs/make_signoff_3.rst), and their
sign-off. The lane's layout is that of runs/make_signoff_3.rst, unchanged.

All runs are at 8 threads (openroad -threads 8), in build/crevasse_hca,
started by ``make top-eco-close``, ``make top-gds`` and ``make views-top``
with NUM_CORES=8. The outputs of the earlier stages were left as they were
and given new dates with ``make -t``, since the checkout was laid anew and
their inputs' content had not changed since they were built.

1. Routing, drc and lvs at their cause (commit 15a7f43)
=======================================================

eco_close.tcl wrote its routed database after extract_parasitics, which
drops the router's metal patches; eco_close_patches.tcl drew them again
and left 13 corner spacing markers and 6 database wires that the GDS
lacked (runs/top_eco_8.rst). Now eco_close.tcl writes
5_7_eco_close_route.odb right after the incremental detailed route and the
trunk check, then extracts; the flavor swaps run in a session of their own
(eco_close_swaps.tcl) on that database and SPEF. The patch sessions left
the stage; eco_close_patches*.tcl stay in the tree, and run at commit
a2a005a.

The rebuild (``make top-eco-close``, 21:46 to 22:13 UTC) gave the same
stage reports as before: 0 violations after the router's last pass, the 79
trunk nets' wires unchanged, 56 swaps, setup +15.1 ps at SS and hold
+7.6 ps at FF in the flow's timing, cclk port registers 34.9 ps from the
mean, shift hold +2.0 ps at FF. 6_final.def holds 66,577 RECT patches
(66,565 in the DEF of runs/top_eco_8.rst's restored database).

``signoff run signoff/crevasse_hca.toml --only routing`` (and ``--only
lvs``) on it: routing 5 of 6 items pass and the sixth only asks for the
pending row of the corner spacing markers to go; lvs gds/wires passes
and asks the same of its row; only wells (the 'tool:' row) stays open.
The rows went (commit dd0f6ff).

The full run on dd0f6ff (``signoff run signoff/crevasse_hca.toml -j 8``,
22:35 to 23:44 UTC)::

    PASS  routing, drc (3,205 s), slack, clocks, crossings, gatesim, mutants, ir, power and 19 more
    OPEN  lvs          wells (the 'tool:' row)
    FAIL  levels       hca_lane: no run of its own has judged this GDS
    FAIL  record       power_mw 35.618, recorded as 204.78
    SIGNOFF FAIL crevasse_hca (not signed off): 28 passed; failed: levels, record; open: lvs

Both failures have one cause: ``make top-gds`` had written the lane's GDS
again (its database had been given a new date), so the lane's sign-off
output judged another file, and the top's power then left out the lanes'
own figure (macro power 27.0 mW against 196.1 mW). The lane's sign-off was
run again on the GDS as it stands (section 4).

The own checks on this layout (``make -k -j3 check-flat``, and the quick
checks)::

    clock_skew_ps cclk block 265.5 limit 100 FAIL
    clock_skew_ps cclk u_lane0..7 83.4 to 86.7 limit 80 FAIL
    flat_timing hold func SS wns_ps -3.9 FAIL (scan_in[1] to u_lane0/u_clusterer/u_trunc/reported[53]/SI)
    flat_timing hold func FF wns_ps -10.8 FAIL (scan_in[17] into lane 4, and the command inputs)
    flat_timing setup func SS +2.3, FF +210.2; shift SS and FF pass (hold +27.1 and +5.8 ps)
    idle_power_pct 11.25 limit 15 PASS (idle 12.2365 mW, workload 108.8013 mW, 500 to 2000 ns)
    gated_share 98.08% PASS; utilization and channels PASS; well_taps 3,841 regions, none untied, PASS

2. Skew and hold (commit bf6c6c5)
=================================

What the flat check's sinks file (build/checks/flat/clocks/sinks.txt) and
the top's timing showed on the layout of section 1:

* Across the block. The earliest sinks were eight report_tag and
  report_valid registers of u_event/u_flags at 341.0 to 348.8 ps late
  (293.1 ps early) at SS, on clkbuf_leaf_0_buffer_trunk_end_clk, which
  clock_retap.tcl had hung on the packet buffer's region head through
  retap_feed_6: two buffers, where the region's other registers lie about
  seven deep. The next earliest lay at 414.4 ps. The latest sink was
  u_cmd/g_slot[1].shifted[3] at 568.3 ps, behind three setup_delay
  buffers; the next lay at 556.0 ps. Setup from the eight registers was
  +126.3 ps at the worst (to flags[183]), and the worst function hold at
  FF started at one of them (report_tag[11] to flags[151], +9.7 ps).
* Inside the lanes. In lane 0 the 33 registers of the cclk_aon tree came
  at 479.1 to 488.7 ps, and the cclk tree's latest at 476.6 ps, its
  earliest at 459.5 ps late (394.7 ps early); the two pins were clocked
  within 1.7 ps of each other in every lane (the trunk table's top step
  on this layout). The lane alone puts its cclk_aon tree 4.1 ps after its
  cclk tree on the mean (build/hca_lane/handoff/lane_tree.log).
* Flat hold at SS. scan_in[1] reaches lane 0's pin through the top's
  input buffer (input319, BUFx2) and the lane's port buffer; the lane's
  timing view, which the top's own timing uses, does not carry the
  register's own clock arrival inside the lane.

The stage now does, inside eco_close.tcl's ECO after the long-wire step
(eco_close_skew.tcl):

1. delay buffers (BUFx2 of the R flavor) in front of each top clock
   buffer whose earliest register lies under 430 ps late at SS, one at a
   time, while it is under 430 ps, its latest stays under 555 ps and the
   setup from its registers keeps 20 ps;
2. takes the setup_delay buffer nearest each register later than 555 ps
   out, while its setup keeps 20 ps plus the buffer's delay;
3. puts a delay buffer (BUFx2 R) in front of each lane pin that a scan
   input reaches through its input buffer;

and, first in eco_close_swaps.tcl on the extracted routes
(eco_close_aon.tcl): the head of each lane's always-on trunk
(aon_laneN_split) and then its repeaters, last first, take the SL flavor
one at a time until the cclk_aon pin is clocked 7 ps before the cclk pin
at SS, a swap that takes it more than 9.5 ps before at SS or FF undone.

Three trial sessions in a scratch folder (eco_close.tcl up to the end of
the new step, without routing) found two faults in the first version: the
arrivals were read before the timer had followed the last edit (the
script now calls sta::worst_slack first), and the setup paths from a
register were judged by the worst slack of every endpoint they reach,
which other paths set (now the worst path through its output). A trial of
eco_close_aon.tcl on the routed database of section 1 stopped on the
trunk repeaters' dont_touch (the script now lifts it for the swap alone)
and then read stale arrivals, as above. The stage's first run in the flow
stopped with a Tcl parse error, because eco_close.tcl's header comment was
edited while the session read it; it was run again unchanged.

The run (``make top-eco-close``, 23:21 to 23:50 UTC)::

    [INFO FLW-0391] long wires       setup slow    -1.2 ps  tns      -1.2 ps  hold fast  -12.0 ps  hold slow    0.1 ps
    [INFO FLW-0801] early leaf clkbuf_leaf_0_buffer_trunk_end_clk (8 registers): 341.0 ps late at SS, 4 delay buffers, now 435.7 ps
    [INFO FLW-0801] 21 delay buffers on early clock leaves
    [INFO FLW-0801] late register u_cmd/g_slot[1].shifted[3]$_DFFE_PP_/CLK: 574.0 ps late at SS, now 515.6 ps
    [INFO FLW-0801] 6 offset buffers taken out of late registers
    [INFO FLW-0801] 4 delay buffers on scan inputs into the lanes
    [INFO FLW-0801] 20 hold buffers added
    [INFO FLW-0801] detailed routing left 0 violations
    [INFO FLW-0801] 79 trunk nets keep their wires
    [INFO FLW-0391] extracted        setup slow   -16.3 ps  tns    -137.2 ps  hold fast    7.5 ps  hold slow   29.6 ps
    [INFO FLW-0821] u_lane0: cclk_aon pin -6.8 ps from the cclk pin at SS (was -0.6), -6.0 ps at FF
    ...         lanes 1 to 7: -4.9, -5.5, -8.0, -7.4, -5.4, -9.0 and -5.2 ps at SS
    [INFO FLW-0391] swaps            setup slow     9.2 ps  tns       0.0 ps  hold fast    7.5 ps  hold slow   29.6 ps
    eco_close_ports: 2 swaps, cclk port registers 34.1 ps from the mean (bound 44.6 ps)
    eco_close_shift: 1 swap, shift hold +6.4 ps at FF

Of the 12 early leaves, two kept no delay buffer: the first buffer took
setup from their registers to 2.5 ps (clkbuf_4_2__f_aon_east_tree_clk,
423.1 ps) and 17.5 ps (leaf_split_2, 426.1 ps). u_region/buffer_enable
(555.0 ps) kept its offset buffer, with 20.6 ps of setup. The setup
figures before routing are the estimates of unrouted new nets.

3. Sign-off of the result
=========================

``make top-gds`` (final database and GDS) and ``make views-top`` on the
stage's output, then ``signoff run signoff/crevasse_hca.toml --only
corners,parasitics,slack,clocks,electrical`` (output
build/signoff/r_corners_parasitics_slack), ``--only routing`` and
``--only lvs``, each in its own output folder: all pass but lvs wells.

The full run on commit 5fe0510 (``signoff run signoff/crevasse_hca.toml -j
8``, 01:12 to 02:16 UTC, with the lane's run of section 4)::

    setup/func/SS     +9.2 ps  u_merge/u_root/out_done[2] to u_region/buffer_enable
    hold/func/FF      +8.3 ps  u_merge/lane_done_q[6] to u_merge/lane_done_q[7]/SI (SS +29.6 ps)
    hold/shift/FF     +4.9 ps  out_ready to u_event/u_tx/abort (SS +26.5 ps)
    port_skew/SS/cclk 34.1 ps  u_event/u_fifo/storage[0][51] (TT 29.8, FF 28.7 ps; bound 44.6 ps)
    slew/TT           53.1 ps  (limit 60)
    routing           5 of 5 items
    drc               3 of 3 items (3,735 s); 0 database wires missing from the GDS
    lvs               6 of 7 items; wells open (the 'tool:' row: 1,536 lane n-wells)
    ir                VDD 1.64% (10.3 mV), VSS 1.37% (8.6 mV), at most 2%
    mutants           93.3% of all (survivors 3, 28), 95.0% of control (92)
    coverage          lines 100%, branches 98.9%
    figures: placed_cells=42860 cell_area_um2=5103.4 wire_length_um=615986 power_mw=204.77
             setup_slack_ns=0.009245 hold_slack_ns=0.004915
    SIGNOFF OPEN crevasse_hca (not signed off): 30 passed; open: lvs; not applicable: frozen, antenna, faults

runs/signoff.csv holds the new setup and hold slack (commit bf6c6c5); the
record check passes on the other figures as recorded.

4. The lane
===========

``signoff run signoff/hca_lane.toml -j 6`` on the lane's GDS as
``make top-gds`` had written it (23:44 to 00:08 UTC): SIGNOFF PASS, 30
passed; not applicable: frozen, antenna, levels, faults.

5. Own checks
=============

On the output of ``signoff run signoff/crevasse_hca.toml --only
corners,parasitics,slack,clocks,electrical --out
build/signoff/r_corners_parasitics_slack`` on the final database (the same
database as the full run's), with the lane's run of section 4, and with
CHECK_BUILD=build/checks_skew::

    make check-clock-latency
    clock_insertion_ps cclk max 556.0 limit 595 PASS (latest u_event/u_flags/report_tag[42])
    clock_skew_ps cclk block 182.3 limit 100 FAIL
    clock_skew_ps cclk u_lane0 77.7, u_lane1 78.0, u_lane2 77.9, u_lane3 76.7,
                       u_lane4 77.8, u_lane5 79.5, u_lane6 76.0, u_lane7 78.7 limit 80 PASS
    clock_gate_arrival_ps 55.1 to 59.1 limit 150 PASS
    txclk 155.9 ps, skew 18.1 ps; lclk0 to 7 193.3 to 194.1 ps, skew 31.7 ps PASS

    make check-flat-timing-func-SS check-flat-timing-func-FF check-flat-timing-shift-SS check-flat-timing-shift-FF
    flat_timing setup func SS wns_ps 2.0 PASS (u_lane3/u_regs/cfg_rdata[16] to u_cmd/read_data[16])
    flat_timing hold func SS wns_ps 18.7 PASS (scan_in[1] into lane 0: +22.4 ps)
    flat_timing setup func FF wns_ps 210.1 PASS
    flat_timing hold func FF wns_ps -11.2 tns_ps -75.6 FAIL (u_cmd/command_id[3], address[3] and 13 more
                       to -0.3 ps, among them scan_in[16] into u_lane4/u_regs/cfg_rdata[9]/SI -3.5 ps,
                       u_lane0's -2.6 ps and u_region/buffer_enable -2.4 ps)
    flat_timing shift SS: setup 1815.5, hold 27.1 PASS; shift FF: setup 1894.9, hold 5.8 PASS

    make check-gated-share-placed check-vt-share-placed check-utilization check-well-taps
    gated_share PASS: 98.08% of cclk flops behind a regional gate (50,527 of 51,514)
    vt_share PASS: 0.86% SLVT of 426,955 standard cells
    utilization PASS: lane placed 51.15%, the six channels 10.368 um
    well_taps PASS: 3,841 n-well regions, 0 without a tap

    make check-xprop
    xprop PASS: 8467 checked edges, none unknown

    make trunk-table TRUNK_TABLE_TOP_OUT=build/signoff/r_corners_parasitics_slack
    the two pins of a lane within 9.0 ps at SS and 5.2 ps at FF (doc/plan/trunk_table.rst)

::

    make check-idle-power
    idle_power_pct 11.26 limit 15 PASS (idle 12.2514 mW, workload 108.8323 mW, 500 to 2000 ns)

    make check-scan-full (6_final.odb of both levels)
    scan trace PASS: 56702 of 56702 flops on the chains
    scan PASS: 36 of 36 chains shift (6,111 s)

The first full top sign-off of this layout was killed by the kernel's
out-of-memory handler (a 12.5 GB python3 process, 00:21 to 01:11 UTC)
while the flat checks, the idle power check, the trunk table and the scan
simulation ran beside it; it was run again alone but for the scan
simulation and CI (section 3).

CI (.ci/run with an empty HOME, on a clean clone of commit 5fe0510)
passed in 19 min 50 s beside that run.

6. Not done
===========

- Flat function hold at FF stays a listed miss (-11.2 ps; -11.6 ps
  before the RTL mends), on the command inputs, whose port budget the flat
  design refers to another mean than sign-off. The delay buffers of this
  stage sit only on scan inputs whose input buffer drives a lane pin
  (scan_in[1], [2], [17], [18]); scan_in[16] reaches lane 4 another way
  and misses by 3.5 ps at FF in the flat design.
- cclk skew across the block stays a listed miss (182.3 ps against 100 ps).
  Two early leaves kept no delay buffer, where setup from their registers
  would have fallen under 20 ps (section 2).
- The pin pair of lane 6 is 9.0 ps at SS against the plan's 10 ps, and lane
  5's skew 79.5 ps against 80 ps: the flavor swaps move a pin by about 6 ps
  (a repeater) or 11 ps (the trunk's head), so neither margin is wide.
- The flow's other sessions (eco_route.tcl, eco_fix.tcl, eco_vt.tcl) still
  read the SDC before the parasitics; eco_close.tcl, which runs last,
  corrects for it.
- The scan input that reaches lane 4 through scan_in[16] and the
  flat-only misses at FF were not mended. This stage was aimed at
  function hold at SS.
