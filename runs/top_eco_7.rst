.. ==========================================================================
.. top_eco_7.rst  late packet buffer branches taken from the region's root
.. ==========================================================================

=================================================================
Top: late branches of the packet buffer's tree from its root net
=================================================================

This record covers two builds of the top's eco_fix.tcl stage and the stages
after it, each started from the release layout's 5_4_eco.odb
(runs/top_eco_6.rst, rebuilt identical by runs/release_make_signoff_1.rst),
in folders of their own (``make top-gds TOP_BUILD=build/top_rtN
NUM_CORES=N -o build/top_rtN/5_4_eco.odb -o
build/top_rtN/trunk_corridors.tcl``, with the release build's 5_4
database, its SPEF and trunk records copied in).

1. Cause
========

On the release layout the own check (``make check-clock-latency``) read the
latest cclk sink 653.8 ps late with OCV at SS against the insertion limit
of 595 ps. The sinks file of that check (build/checks_s1/flat/clocks) and a
walk of the database's clock nets from the packet buffer's head
(buffer_trunk_end) showed:

* Only 18 cclk sinks lay past 540.6 ps: 16 report_tag registers of
  u_event/u_flags at 581.4 to 653.8 ps, and u_region/buffer_enable at
  555.0 ps, delayed on purpose by four setup offset buffers
  (clock_offsets.tcl). The packet buffer's other 1,993 registers lay at
  471.2 to 540.6 ps.
* The 16 registers capture the lanes' truncation tags and stand in the
  spine at x = 257 to 386 um, 100 to 230 um west of the packet buffer's
  head at x = 486 um. The tree builder reached them from its H-tree east of
  the head: clkbuf_0 (510.6 um), clkbuf_1_0_0 (545.7), clkbuf_1_0_1
  (588.8), clkbuf_3_0_0 (575.5), clkbuf_3_0_1 (534.0) and clkbuf_4_0 or
  clkbuf_4_1 (529 um), and from there through the long-wire repeaters that
  repair put on the way west (wire11633, BUFx16f, 15 sinks at 583.8 to
  657.0 ps in the stage's own timing; wire11634, 5 sinks at 614.7 to 622.7
  ps).
* The paths through them had room: setup into the 16 registers +299.7 ps
  at SS, hold into them +17.5 ps at FF, setup from them +24.6 ps at SS and
  hold from them +23.2 ps at FF (the scan path from report_tag[9] to merge
  node g_pair[1]), timed on the sign-off output of the release layout.

2. Fix
======

flow/top/clock_retap.tcl, sourced by eco_fix.tcl before its electrical
repair: in each region tree (buffer_trunk_end, merge_trunk_end,
aon_top_tree, aon_east_head), the highest clock buffers whose every sink
lies later than 560 ps at SS move to a net nearer the region's root; a
move that does not gain 20 ps on the branch's latest sink is undone. The
limit keeps 35 ps below 595 ps, since the new nets have no parasitics in
the session. clock_offsets.tcl's setup offset buffers now also stop at
that limit (insertion_ok).

3. First build: straight onto a net partway up (build/top_rt, 4 threads)
=========================================================================

The first version connected each branch buffer's input straight to the
nearest net up its path whose estimate kept the branch 30 ps inside the
region's other sinks. The stage's lines::

    [INFO FLW-0601] clock_retap: wire11634 (5 sinks) from net11630 to clknet_3_0_0_buffer_trunk_end_clk: 485.8 to 493.7 ps late at SS, was 614.7 to 622.7 ps
    [INFO FLW-0601] clock_retap: wire11633 (15 sinks) from clknet_4_0__leaf_buffer_trunk_end_clk to clknet_1_0_1_buffer_trunk_end_clk: 436.9 to 511.4 ps late at SS, was 583.8 to 657.0 ps
    [INFO FLW-0391] hold repair      setup slow    12.1 ps  tns       0.0 ps  hold fast   15.5 ps  hold slow   44.1 ps
    [INFO FLW-0391] extracted        setup slow   -31.8 ps  tns    -138.2 ps  hold fast  -27.2 ps  hold slow    0.8 ps

Once routed and extracted, the report_tag registers still came 591.0 to
626.6 ps late at SS (the top's timing on 5_5_eco_fix.spef), and function
hold at FF missed by 27.2 ps, from u_merge/u_root/out_done[6] into
u_event/u_builder/done_seen[6]. The capture clock's path showed why:
clkbuf_1_0_1 to clkbuf_3_0_0 took 44.2 ps at FF and clkbuf_3_0_0 to
clkbuf_3_0_1 47.8 ps, since clknet_1_0_1 now carried about 180 um of
branch wire west to wire11633. The session had timed that net without the
new wire, so its estimates were about 100 ps early, the packet buffer's
registers below clkbuf_1_0_1 came 40 to 50 ps later at FF than its hold
repair saw, and eco_vt.tcl ended at setup -7.9 ps and hold -25.2 ps at FF.
This build was not signed off.

4. Second build: a feed buffer beside the region's head (build/top_rt2, 4 threads)
===================================================================================

Each moved branch now gets a buffer of its own (retap_feed_N,
BUFx12f_ASAP7_75t_L) placed at the region head's location and legalized
with the ECO's other new cells, its input on the region's root net. The
root net carries one more input pin, and the branch's new wire hangs on the
feed buffer. The stage's lines::

    [INFO FLW-0601] clock_retap: buffer_trunk_end, 2023 sinks at 436.2 to 541.9 ps late at SS outside 2 late branches
    [INFO FLW-0601] clock_retap: wire11634 (5 sinks) from net11630 to buffer_trunk_end_clk through retap_feed_1: 386.6 to 394.6 ps late at SS, was 614.7 to 622.7 ps
    [INFO FLW-0601] clock_retap: wire11633 (15 sinks) from clknet_4_0__leaf_buffer_trunk_end_clk to buffer_trunk_end_clk through retap_feed_2: 368.4 to 443.0 ps late at SS, was 583.8 to 657.0 ps
    [INFO FLW-0601] clock_retap: 2 branches moved
    [INFO FLW-0391] clock branches   setup slow   -62.3 ps  tns     -62.3 ps  hold fast  -76.0 ps  hold slow  -85.6 ps
    [INFO RSZ-0032] Inserted 61 hold buffers.
    [INFO FLW-0391] hold repair      setup slow    12.1 ps  tns       0.0 ps  hold fast   15.5 ps  hold slow   40.6 ps
    [INFO FLW-0601] routing check left 0 violations
    [INFO FLW-0391] extracted        setup slow     7.0 ps  tns       0.0 ps  hold fast   -3.6 ps  hold slow   19.1 ps

eco_vt.tcl then made 17 flavor swaps and ended at setup +0.2 ps and hold
+2.4 ps at FF in its own timing. ``signoff run signoff/crevasse_hca.toml
--only placement,routing,parasitics,slack,clocks,electrical,corners,grid,ir,structure
-D top_build=build/top_rt2 -j 4 --out build/signoff/top_rt2`` passed all
ten checks::

    figures: die_area_um2=1.9347e+05 core_area_um2=1.9112e+05 cell_area_um2=4867.3 wire_length_um=5.9101e+05 period_ns=0.89286 setup_slack_ns=0.007033 hold_slack_ns=0.001642
    SIGNOFF PARTIAL crevasse_hca (not signed off): 10 passed; not run: ...

The own checks on that output, with the lane's release sign-off output
(``make check-clock-latency check-flat-timing-func-SS
check-flat-timing-func-FF CHECK_TOP_OUT=build/signoff/top_rt2
CHECK_BUILD=build/checks_rt2``)::

    clock_insertion_ps cclk max 553.7 limit 595 PASS
    clock_latency: cclk 51022 sinks, latest u_region/buffer_enable$_DFF_P_/CLK, port arrival 0.0 ps
    clock_skew_ps cclk block 190.8 limit 100 FAIL
    clock_skew_ps cclk u_lane0 117.8 limit 80 FAIL
    ...
    clock_skew_ps cclk u_lane5 120.4 limit 80 FAIL
    flat_timing setup func SS wns_ps -2.4 tns_ps -3.4 limit 0 FAIL
    flat_timing hold func SS wns_ps -5.3 tns_ps -8.7 limit 0 FAIL
    flat_timing crossing_setup func SS slack_ps -2.4 limit 0 FAIL from u_lane7/u_regs/cfg_done$_SDFF_PN0_/CLK to u_cmd/read_data[23]$_DFFE_PP_/D
    flat_timing setup func FF wns_ps 204.7 tns_ps 0.0 limit 0 PASS
    flat_timing hold func FF wns_ps -21.7 tns_ps -77.0 limit 0 FAIL

The 16 moved report_tag registers now lie at 409.0 to 479.7 ps late at SS
(the check's sinks file, build/checks_rt2/flat/clocks), inside the span of
the block's other sinks (352.9 ps early at the earliest, u_merge's east
always-on registers, as before). The latest cclk sink is now
u_region/buffer_enable (553.7 ps, behind its four setup offset buffers),
and the insertion target passes. Block skew
fell from 290.9 to 190.8 ps; it is set now by the spread of the region
trees' late arrivals (about 410 to 555 ps) and the OCV below the root
(review D1 and D2), and the lanes' skew is unchanged (review D3). Flat
setup at SS improved from -6.9 to -2.4 ps on the same kind of path
(lane 7's register read data into u_cmd through the lane's pin); flat hold
at FF is -21.7 ps on the command inputs, the reference difference of
runs/top_eco_6.rst section 5.

The shift-mode flat checks were not run on this build: the machine had 8
GB of memory free beside the release check run of
runs/release_make_signoff_1.rst, and they were stopped at once.

5. The committed flow at its own thread count (build/top_rt3, 8 threads)
========================================================================

The second build ran at 4 threads beside the release check run, while
``make signoff`` runs the stages at 8 (SIGNOFF_THREADS). The same stages
were run again at 8 threads from the same 5_4 database after commit
82489a8 (build/top_rt3). Its eco_fix lines equal the second build's, down
to the extracted line (setup +7.0 ps, hold -3.6 ps at FF), and its final
DEF and netlist are the same files byte for byte as build/top_rt2's. The
figures of section 4 are therefore those of the committed flow at either
thread count.

6. Hand-off views and the layout checks
=======================================

``make top-handoff TOP_BUILD=build/top_rt2`` wrote the top's views of this
layout. Sign-off's rebuilt check failed all three against the committed
views of the release (177 to 201 entries each; the cclk arcs, for
example, 619.8 against 524.5 ps at SS), since the buffer region's late
registers now come earlier. ``make views-top TOP_BUILD=build/top_rt2``
copied them into views/, and the rebuilt check then passed 3 of 3.

``signoff run signoff/crevasse_hca.toml --only drc,lvs -D
top_build=build/top_rt2 -j 6 --out build/signoff/top_rt2_layout``::

    OPEN  lvs          6 of 7 items passed, 581 s
            fail wells: 1536 n-wells reach no tap (fill every row): 415.152,194.67 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3377 s
            note: the deck ran on 400 of the die's 1998 windows; --seed draws others
            note: 365473 markers lie in 18 rules that stock blocks break too, and are not judged

lvs stays open on the wells 'tool:' row alone, as on the release layout,
and drc passes on the same 400 windows (365,473 markers in the 18 stock
rules, against 365,371 on the release layout).

7. Trunk table
==============

``make trunk-table TRUNK_TABLE_TOP_OUT=build/signoff/top_rt2
TOP_BUILD=build/top_rt2 NUM_CORES=2`` wrote doc/plan/trunk_table.rst from
this layout's sign-off output. The packet buffer's 2,009 registers now
span 409.0 to 540.2 ps at SS (mean 508.5 ps) below its trunk end at 239.2
ps, where the release layout's spanned 471.2 to 653.8 ps; the latest cclk
sink of the block is u_region/buffer_enable on the top's always-on tree
(553.7 ps). The trunks, region pins and lane trees differ from the release
layout's by at most a few tenths of a ps, and the two pins of a lane lie
within 3.6 ps at SS and 2.7 ps at FF.

8. Not done
===========

The idle power simulation (about 40 minutes) and the scan shift of all
chains (about 80 minutes) were not run on this layout, whose netlist
differs from the release layout's by the two feed buffers and the hold
repair's buffers. No ``--release`` run was made on it. The checks that
read only the RTL (design, bench, coverage, mutants, equivalence) were not
run again, since the RTL did not change.
