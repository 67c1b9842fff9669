.. ==========================================================================
.. top_eco_4.rst  the rebuilt top's ECO: routing and the shift-mode buffers
.. ==========================================================================

==============================================================
The rebuilt top's ECO: full routes and shift-mode hold buffers
==============================================================

The build is the top of runs/top_build_3.rst (build/crevasse_hca,
NUM_CORES=8, lanes of runs/hca_lane_route_5.rst).

1. Detailed routing stopped twice with DRT-1231
===============================================

The function-mode session (flow/top/eco.tcl, commit 2c4e09f) routed the
shift-mode and function-mode changes, about 2,000 new or resized cells,
incrementally on the routed database. Its first two passes took 22 and
20 minutes, where the first full route of the die took 41 minutes in all,
and its third pass stopped::

    [INFO DRT-0199]   Number of violations = 6206.
    [INFO DRT-0199]   Number of violations = 335.
    [ERROR DRT-1231] Pin u_event/u_builder/first_record\[48\]$_DFFE_PP_/SI does not have access point

The retry of commit 2c4e09f took the wires of that cell's four nets and
routed again. Its third pass stopped the same way, on another scan flop
that the ECO had not moved::

    [INFO DRT-0199]   Number of violations = 6537.
    [INFO DRT-0199]   Number of violations = 656.
    [ERROR DRT-1231] Pin u_event/u_fifo/storage\[5\]\[102\]$_DFFE_PP_/SE does not have access point

Both cells are SDFHx1 flops whose pins had guides and wires; the cells
beside them were untouched by the ECO. The route was stopped by the end
of the session after its third start.

Fix (flow/top/eco_common.tcl, eco_clear_wires): the ECO sessions take
the wires of every net but the 79 nets of the 20 drawn trunks, which keep
their corridor wires, and route the die afresh from the guides. Every net
with wires had a guide (36,830 of 36,832 nets; the check stops the
session on a net without one).

Result: the function-mode session from 5_3_eco_shift.odb (started 18:35)
routed 34,021 nets in 64 minutes to 0 violations (10,648, 1,123, 527, 14,
8, 8, 0 over its passes)::

    [INFO FLW-0398] 34021 nets lose their wires for a full route, 79 trunk nets keep theirs
    [INFO DRT-0199]   Number of violations = 0.

2. Function-mode setup after the route
======================================

=========================  ==========  ============  ==========  ==========
eco.tcl timing line        setup SS    TNS SS        hold FF     hold SS
=========================  ==========  ============  ==========  ==========
trunk stage's wires        -71.6 ps    -3.18 ns      -79.9 ps    -101.7 ps
after setup repair         +0.1 ps     0.0 ns        -79.9 ps    -101.7 ps
after hold repair          +0.1 ps     0.0 ns        -35.5 ps    -10.4 ps
routed and extracted       -222.2 ps   -4.46 ns      -53.7 ps    +13.8 ps
=========================  ==========  ============  ==========  ==========

The hold repair stopped within its margin (RSZ-0064) after 7 buffers.
The worst setup paths after the route start at the command inputs::

    cmd_data[25] -> hold15409 -> hold15400 -> hold15410 -> input19
      -> u_cmd/hold15411 -> u_cmd/hold15401 -> u_cmd/_2402_ -> hold15402
      -> u_cmd/write_data[25]$_DFFE_PP_/D                      -222.2 ps

Diagnosis. The hold buffers on these paths came from the shift-mode
session (eco_shift.tcl): they are in 5_3_eco_shift.odb and not in
5_2_trunks.odb, where the same path had 166.1 ps of setup at SS to
u_cmd/unit[1] with only input19 on it. In shift mode the input ports are
referenced to u_merge/u_root/out_done[7] (261.0 ps at FF, east always-on
tree) and the command registers are clocked at 331.9 ps (west always-on
tree), so a command input needs about 90 ps of delay at FF. The shift
session repaired hold with no parasitics on the nets it made (EST-0027),
so each BUFx2 counted about 15 ps; the legalizer placed them about 19 um
apart, and routed they give 17 to 29 ps at FF and 40 to 100 ps at SS.
After the route the same path has +95.8 ps of shift hold at FF, about 70
ps more than its margin, and the function mode, which never saw these
buffers' wires, pays for it in setup.

The routed database's shift-mode hold is -78.1 ps at FF and -61.3 ps at
SS, on the serializer's out_data registers (202 endpoints under 15 ps),
since the shift session judged the split clock leaves and its buffers
without wires too.

3. Repairs on the routed database
=================================

* eco_route.tcl repairs function-mode setup by sizing and threshold swaps
  on the routed wires. From the same database it took setup at SS from
  -222.2 ps to -21.4 ps (TNS -75.1 ps; 379 instances resized, 277 of them
  to a faster threshold flavor) before its hold repair, which found 1,863
  endpoints under its 15 ps margin at FF. The session routes the die
  afresh as well.
* A new stage repairs shift-mode hold on the routed database that
  eco_route.tcl leaves (flow/top/eco_func_slack.tcl and
  eco_shift_hold.tcl, 5_5_eco_shift.odb). The first session writes the
  function-mode setup slack of each endpoint below 200 ps; the second
  leaves alone each endpoint whose setup cannot pay 2.5 times its hold
  shortfall plus 15 ps, repairs the rest with a 15 ps margin and routes
  the die afresh. Tried on 5_3_eco.odb before the repair, the first
  session found 2,670 of 12,794 timed endpoints below 200 ps, and the
  second 202 endpoints short in shift mode, none of them among those.

4. Second function-mode repair (eco_route.tcl)
==============================================

==========================  ==========  ============  ==========  ==========
eco_route.tcl timing line   setup SS    TNS SS        hold FF     hold SS
==========================  ==========  ============  ==========  ==========
routed (5_3_eco.spef)       -222.2 ps   -4.46 ns      -53.7 ps    +13.8 ps
after setup repair          -21.4 ps    -75.1 ps      -53.7 ps    +13.8 ps
after hold repair           -21.4 ps    -75.1 ps      +15.0 ps    +32.3 ps
routed and extracted        -22.2 ps    -39.4 ps      +3.9 ps     +31.6 ps
==========================  ==========  ============  ==========  ==========

The setup repair resized 379 instances (277 to a faster flavor); the hold
repair put 1,942 hold buffers on 1,863 endpoints; the full route of 34,986
nets ended with 0 violations. The three setup misses left in the flow are
u_event/u_builder/commit_pointer[1] to u_region/buffer_enable (-22.2 ps:
launched at 523.6 ps on the packet buffer's tree, captured at 383.3 ps on
the west always-on tree, reviews D1 and D2) and cmd_valid to
u_cmd/write_data[25] and [0] (-16.0 and -1.2 ps, the shift session's
buffers).

5. Sign-off of the layout after eco_route (build/top4a)
=======================================================

The final stage and GDS ran on 5_4_eco.odb, and a copy of 6_final.odb,
6_final.gds and 1_synth.v in build/top4a was signed off (-D
top_build=build/top4a, -j 6, every check but bench, coverage, mutants and
drc) while the next stage ran::

    SIGNOFF FAIL crevasse_hca (not signed off): 18 passed; failed: routing, lvs, slack, clocks, electrical, levels, goals, record; not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, drc

=============================  ===========================  ===========================
item                           runs/top_trunks_2.rst        build/top4a
=============================  ===========================  ===========================
setup func SS                  -38.5 ps, 95 endpoints       -22.8 ps, 7 endpoints
hold func FF                   -10.5 ps                     +3.9 ps (pass)
hold shift SS / TT / FF        -48.5 / -55.2 / -56.3 ps     -59.3 / -67.5 / -71.2 ps
port_skew func SS cclk         49.3 ps (limit 44.6)         52.4 ps
clock slew                     97.7 ps at TT (limit 60)     51.1 ps (pass)
data slew                      pass                         342.7 ps at SS on 7 pins,
                                                            331.4 ps at TT on 1 (limit 320)
IR drop                        not run on the new bumps     1.63%, 10.3 mV (pass)
routing                        not read                     82 rule markers, 1 short
lvs                            wells (tool row)             wells (tool row), 1 short
levels                         lane failed                  pass (row now stale)
=============================  ===========================  ===========================

The sign-off's own lines for the new failures::

    fail slew/func/SS: 7 pins over; worst u_event/u_buffer/_1366_/A2 0.3427 ns (at most 0.32), u_merge/g_half[1].u_node/place7985/A 0.3419 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_txclk_mux/_3_/A 0.3314 ns (at most 0.32)
    fail rules/Metal_Spacing/M6: 74 in .../routing/violations.txt: clu_data[35] and trunk_aon0_3 at 101.419 153.008 um, ...
    fail rules/Short/M6: 1 in .../routing/violations.txt: VDD and trunk_lane7_3 at 583.388 111.108 um
    fail shorts: 1 shorts: VDD to trunk_lane7_3 on M6 at 583.390 111.108 um
    fail hold/shift/FF: -0.071199 ns (at least 0), u_event/u_fifo/write_gray[1]$_SDFFE_PP0P_/QN to u_event/u_fifo/u_write_ptr_sync/sync_meta[1]$_SDFF_PP0_/D; 75 of 8802 endpoints miss
    fail port_skew/func/SS/cclk: 0.052404 ns (at most 0.044643), u_bunch/g_copy[4].close_tag_copy[0]$_SDFFE_PN0P_/CLK at 0.3995, mean 0.452; 12 of 67 port registers over

Diagnosis of the new failures, read from the database:

* The short: lane 7's trunk ends at (583.44, 111.16) um, 48 nm above the
  M6 VDD strap at y 110.824 to 111.112 um. The drop from the M7 corridor
  wire to the lane's pin lands on M6 at y 111.104 to 111.136 um, which
  overlaps the strap by 8 nm. The same shapes are in 5_2_trunks.odb, so
  the trunk stage made them; the router's check after the trunk stage
  reported 0 violations.
* The 74 M6 spacing markers lie along the twin trunks' corridor wires
  (trunk_aon0_3 to trunk_aon7_3, most at y 153.2 um beside trunk_aon0_3),
  against signal wires on the next M6 track. The sign-off notes that nets
  with a non-default rule were held to the LEF's spacing, so the signal
  wires are too close even for the LEF's own width-dependent spacing of
  the wide corridor wire. The router reports 0 violations with the
  corridor wires in place, so it does not hold its neighbours to them.
  The 4 Rect Only and 2 Lef58Enclosure markers on M7 sit at the heads of
  lane_clk[1] and aon_east_head_clk, where the corridor wire starts with a
  via.
* Data slew: no session after the ECO's placement repairs slew on the
  routed wires, and the hold buffers (BUFx2) and resized cells drive
  routed nets. u_txclk_mux/_3_/A is the scan clock input that eco_shift.tcl
  tapped on the end of twin trunk aon3, 331.4 ps at TT at the end of its
  branch.

The project's trunk plan table (make trunk-table on this sign-off's
output) stopped on its own check::

    trunk_table: aon3: 69.4% of 889.3 um on M6 and M7
    trunk_table: aon5: 83.5% of 739.2 um on M6 and M7
    trunk_table: aon7: 85.5% of 725.8 um on M6 and M7
    trunk_table FAIL: 3 trunk problems in build/signoff/crevasse_hca_top4a/layout/final.odb

The three twin trunks carry the scan clock taps of the lclk and txclk
multiplexers (aon3 also the txclk tap), whose branches are routed on the
lower layers; the check's 90% share was set before the taps existed. The
table was not written from this run.

6. Shift-mode hold on the routed database (5_5_eco_shift.odb)
=============================================================

The stage of commit 033f6a3 ran on 5_4_eco.odb and its extraction::

    [INFO FLW-0521] 2484 of 12794 timed endpoints below 200.0 ps of function-mode setup slack (setup slow -22.2 ps)
    [INFO FLW-0391] routed shift     setup slow  1787.3 ps  tns       0.0 ps  hold fast  -73.4 ps  hold slow  -56.3 ps
    [INFO FLW-0522] 201 endpoints under the 15.0 ps shift hold margin, 0 left to function-mode setup
    [INFO RSZ-0032] Inserted 73 hold buffers.
    [INFO FLW-0391] shift repair     setup slow  1787.3 ps  tns       0.0 ps  hold fast   15.2 ps  hold slow   43.8 ps

No short endpoint was among the function-mode endpoints below 200 ps, so
none was left alone. The full route of the die took 57 minutes to 0
violations (10,492, 1,193, 513, 14, 0). On the extracted wires the stage
reads shift hold +15.2 ps at FF and +44.0 ps at SS
(reports/eco_shift_hold.txt). The final stage and GDS followed
(build/crevasse_hca, called build/top4b here).

7. Sign-off of the layout after the shift-hold stage (build/top4b)
==================================================================

Signed off from build/crevasse_hca (every check but drc, -j 12)::

    SIGNOFF PARTIAL crevasse_hca (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

=========================  ===========================  ===========================
item                       build/top4a                  build/top4b
=========================  ===========================  ===========================
setup func SS              -22.8 ps, 7 endpoints,       -133.3 ps, 121 endpoints,
                           TNS -65.7 ps                 TNS -10.1 ns
hold shift SS / TT / FF    -59.3 / -67.5 / -71.2 ps,    -58.1 / -66.5 / -70.0 ps,
                           18 to 75 endpoints           5 endpoints
port_skew func SS cclk     52.4 ps                      53.2 ps
data slew                  8 pins                       7 pins
bench, coverage, mutants   not run                      pass
levels, goals              levels pass, goals not run   pass
=========================  ===========================  ===========================

The worst setup path of build/top4b runs from out_ready to
u_event/u_tx/remain[2]: the stage's hold buffers sit on endpoints that
were not on its list, since the list held only endpoints below 200 ps and
the cost rule (2.5 times the shortfall plus 15 ps) allowed up to 235 ps;
the routed buffers cost more than 2.5 times their hold gain. The worst
shift hold path is the same in both layouts, and the flow does not see
it::

    sign-off, build/top4a, shift FF:
    u_event/u_fifo/write_gray[1] (clock 298.5 ps, buffer tree)
      -> u_event/u_fifo/u_write_ptr_sync/sync_meta[1]/D
         (clock 409.9 ps through u_txclk_mux/_3_, 122.2 ps behind the
         tapped end of twin trunk aon3 with 50.0 fF on it)       -71.2 ps

The flow's shift session on 5_4_eco.odb and its own extraction reports the
same clock path to sync_meta[1] (409.9 ps at FF, the same 122.2 ps in
u_txclk_mux/_3_), but its worst path to that pin starts at
u_event/u_fifo/read_req on the txclk tree with +89 ps; the write_gray
path is not among its worst, so the stage never repaired it. Why the two
tools differ on this path was not found this session.

Decision: build/top4a is the better layout (setup is the function mode's,
and the worst shift hold is the same), so the stage was taken out of the
chain to the final database (commit 969d66e, make top-eco-shift-hold runs
it), build/crevasse_hca was set back to build/top4a's final database and
GDS, and the record of figures (signoff run --record) was made on
build/top4a.

8. Record run and scan shift on build/top4a
===========================================

The figures were recorded from a full run on build/top4a (every check
but drc, -j 14, --record; runs/signoff.csv)::

    SIGNOFF PARTIAL crevasse_hca (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Every failing item stands under a pending row. bench (1.0 hits per
cycle), coverage (100% of lines, 98.9% of branches), mutants (86.7% all,
90.0% control), levels and goals pass; drc was not run (426 windows,
about 18 core-hours).

The full-level scan shift (make check-scan-full
SCAN_FULL_DB=build/top4a/6_final.odb) traced 56,182 of 56,182 flops onto
the chains and shifted all 36 chains (scan PASS: 36 of 36 chains shift,
7,722 s in Icarus). The layout of build/top4b differs from it by the 73
hold buffers of the shift-hold stage and was not simulated.
