.. ==========================================================================
.. top_eco_6.rst  rebuilt top, scan taps in the shift session, flavor swaps
.. ==========================================================================

===========================================================
Rebuilt top: scan taps timed in shift mode, flavor swaps
===========================================================

The build machine was replaced before this session and build/ was empty,
so both levels were built from the committed flow of commit 08ac13a
(``make -j2 lane-gds lane-views top-gds NUM_CORES=8``, started 20:08).
The lane's hand-off views were written at 20:57 and the top's first final
database at 22:47. Every top stage ran at 8 threads.

1. What the flow changed before the build
==========================================

Two causes from the third layout of runs/top_eco_5.rst (build/top6) were
fixed in the committed flow before the build reached them (commit 08ac13a):

* Shift hold, -49.1 ps at SS on the output FIFO's write pointer into its
  synchronizer on the txclk tree. The buffer chains on the scan clock taps
  (two BUFx8 on each lane's lclk tap, three on the txclk tap) were built
  by the last stage, after the flow's only shift-mode hold repair, so that
  repair never timed the delay they add. flow/top/scan_taps.tcl now builds
  them in the shift-mode session (eco_shift.tcl) right after the taps, and
  its hold repair follows. The session's lines::

      [INFO FLW-0613] tap u_txclk_mux/_3_/A on trunk_aon3_3: 165.3 um from its twin's end, 3 buffers (BUFx8_ASAP7_75t_L)
      [INFO FLW-0614] 19 scan tap buffers
      [INFO RSZ-0046] Found 3918 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 5955 hold buffers.
      [INFO FLW-0391] shift repair     setup slow  1792.9 ps  tns       0.0 ps  hold fast   25.0 ps  hold slow   46.4 ps

* Data slew, 341.2 ps at SS on three pins: the last stage's electrical
  repair margin went from 10 to 20%. This did not help (section 3): the
  net's slew comes from the last stage's own route, after its repair.

2. The rebuilt stages
=====================

The function-mode sessions on the rebuilt top gave these lines (the
flow's own extraction after each full route, and the last stage's lines
before its route):

==========================  ==========  ============  ==========  ==========
stage                       setup SS    TNS SS        hold FF     hold SS
==========================  ==========  ============  ==========  ==========
eco.tcl, routed             -91.6 ps    -1.37 ns      -44.1 ps    +31.6 ps
eco_route.tcl, routed       -62.3 ps    -62.3 ps      +11.3 ps    +44.1 ps
eco_fix.tcl, clock offsets  +12.1 ps    0             -18.9 ps    -26.5 ps
eco_fix.tcl, hold repair    +12.1 ps    0             +15.2 ps    +44.1 ps
eco_fix.tcl, routed         +2.4 ps     0             -7.7 ps     +14.4 ps
==========================  ==========  ============  ==========  ==========

eco_fix.tcl's route left 0 violations and its routing check 0. All eight
twin trunks had lost their corridor wires in the function-mode route and
were drawn again (``79 trunk nets, 8 with a corridor unlike the trunk
stage's``). Its hold line at FF (-7.7 ps, cmd_data[16] to
u_cmd/command_id[0]) rests on the port reference register that the SDC
chose before the clock offsets went in; a session that reads the SDC on
the final database reads +6.0 ps at FF for function mode.

3. Sign-off of the first layout
===============================

A copy of the final database (build/top_s1) was judged by
``signoff run signoff/crevasse_hca.toml -D top_build=build/top_s1 --only
slack,electrical,clocks,routing,parasitics -j 6``::

    fail slew/func/SS: 3 pins over; worst u_merge/g_half[1].u_node/place7985/A 0.3414 ns (at most 0.32), u_merge/g_pair[2].u_node/_1771_/A1 0.3323 ns (at most 0.32)
    fail hold/shift/FF: -0.000909 ns (at least 0), cmd_data[16] to u_cmd/command_id[0]$_DFFE_PP_/D; 1 of 8802 endpoints miss, by 0.000909 ns in all
    fail slew/func/TT: 60.626 ps (at most 60), u_cmd/write_data[18]$_DFFE_PP_/CLK; 8 of 3822 pins over
    PASS  routing      5 of 5 items passed, 457 s

Setup passed at every corner (+2.4 ps at SS), where the third layout had
missed by 319.8 ps, and function hold passed; the setup row of
signoff/pending asked to be removed. Shift hold fell from -49.1 ps (42
endpoints) to one endpoint at -0.9 ps: the write pointer's synchronizer
no longer misses.

The three misses that were left come from the last stage's own route,
after its repairs, and the trunk corridors that the stage draws after
that route lie outside the router's guides, so no later route may run
(runs/top_eco_5.rst, section 7):

* The data slew is one net, u_merge/pair_data[139]: an INVx1_ASAP7_75t_R
  in merge node g_pair[2] drives 21 fF over about 100 um to place7985 in
  g_half[1]. The value is the one the third layout gave, to 0.1 ps.
* The clock slew is the eight registers behind the clock offset buffer
  port_delay21529 (BUFx2_ASAP7_75t_R, from clock_offsets.tcl); the
  buffers with up to seven registers stayed under 60 ps.
* The shift hold is a command input path that function mode reads with
  another reference register.

4. Flavor swaps on the final routes
===================================

A new stage, 5_6_eco_vt.odb between eco_fix and the final database,
swaps cells between the kit's L, R and SL flavors, which share footprint
and pins, so no cell moves and no wire changes (flow/top/eco_vt.tcl and
eco_vt_shift.tcl):

* Data slew: a net with a pin over 80% of 320 ps at SS in the stage's own
  timing gets its driver one flavor faster a round, two rounds. The first
  version used 95%; it took the INVx1 to L, and the stage then read
  282.5 ps at place7985/A, below the sign-off figure, so the share went
  down to 80%. 14 swaps, the INVx1 ending in SL; three drivers already in
  SL stay as they are.
* Clock offset buffers with seven or more registers take the SL flavor
  (port_delay21526 and port_delay21529).
* Shift hold: a second session in shift mode swaps L and SL cells on the
  worst hold path of each endpoint under 10 ps at FF or SS to R, and
  undoes a swap that would leave an endpoint it reaches under 20 ps of
  function-mode setup at SS (the function slack that the first session
  writes, less the swap's loss in shift-mode setup). This session read
  the command path at +9.5 ps before its swaps, 10.4 ps above sign-off.
  7 swaps, input9 (BUFx2 L to R) on that path among them; one swap on
  the write clear synchronizer's path was undone for setup at
  u_region/buffer_enable.

The first version of the shift session stopped in OpenSTA
(``stl_vector.h:1149 ... sta::TableBlock<sta::Edge>``, signal 6) on its
second swap, because it followed paths found before the first swap; it
now reads each round's paths into names and cells first.

Sign-off of the final database after the stage (``--only
slack,electrical,clocks -j 7``)::

    FAIL  electrical   13 of 14 items passed, 122 s
            fail pending/slew/*: nothing fails under the pending row crevasse_hca:electrical:slew/*: remove the row
    FAIL  slack        36 of 38 items passed, 123 s
            fail pending/setup/func/*: nothing fails under the pending row crevasse_hca:slack:setup/func/*: remove the row
            fail pending/hold/shift/*: nothing fails under the pending row crevasse_hca:slack:hold/shift/*: remove the row
    PASS  clocks       13 of 13 items passed, 342 s
    figures: period_ns=0.89286 setup_slack_ns=0.002411 hold_slack_ns=0.002478

The three pending rows were removed (commit c075f53).

5. Own checks on the release layout
===================================

The flat checks read the sign-off output of the release layout from a run
of the cheap checks with ``--record`` (build/signoff/top_record), since
the release run cannot record (``make -k -j3 check-flat
CHECK_TOP_OUT=build/signoff/top_record``)::

    clock_insertion_ps cclk max 653.8 limit 595 FAIL
    clock_skew_ps cclk block 290.9 limit 100 FAIL
    clock_skew_ps cclk u_lane5 120.3 limit 80 FAIL
    clock_insertion_ps txclk max 157.2 limit 350 PASS
    clock_insertion_ps lclk0 max 192.8 limit 350 PASS
    flat_timing setup func SS wns_ps -6.9 tns_ps -13.9 limit 0 FAIL
    flat_timing hold func SS wns_ps -7.4 tns_ps -14.1 limit 0 FAIL
    flat_timing crossing_setup func SS slack_ps -6.9 limit 0 FAIL from u_lane7/u_regs/cfg_rdata[27]$_DFFE_PP_/CLK to u_cmd/read_data[27]$_DFFE_PP_/D
    flat_timing setup func FF wns_ps 218.6 tns_ps 0.0 limit 0 PASS
    flat_timing hold func FF wns_ps -20.3 tns_ps -88.2 limit 0 FAIL
    flat_timing hold shift SS wns_ps 25.2 tns_ps 0.0 limit 0 PASS
    flat_timing hold shift FF wns_ps 7.4 tns_ps 0.0 limit 0 PASS

The flat hold misses are ten command input paths (cmd_data to u_cmd, worst
u_cmd/command_id[0] at FF). The SDC refers the command port's budget to
the register nearest the mean cclk arrival. Sign-off and the flow time the
top with the lanes as macros, so that mean is over the top's 3,822
registers, while the flat design takes every cclk register, the lanes'
included. The command registers sit behind the clock offset buffers, after the
top's mean (within the port skew item), and the flat reference register
lies earlier, so the data launched from it comes earlier too.
Sign-off passes function hold on the same database, and shift mode passes
flat at both corners. The setup miss crosses lane 7's pin, which sign-off
times with the lane's view. Both stay in signoff/pending.

The gated share (98.08%), the SLVT share on the placed databases (0.49%),
the channels (10.368 um) and the well taps (3,841 n-well regions of the
merged GDS, none untied) pass. The scan trace finds all 56,182 flops on the
36 chains of the final top with the lane's final netlist in each lane.

6. Trunk table
==============

``make trunk-table TRUNK_TABLE_TOP_OUT=build/signoff/top_record
NUM_CORES=2`` wrote doc/plan/trunk_table.rst. The gates' clock pins lie at
55.1 to 57.5 ps and the lane region pins at 271.6 to 280.7 ps at SS, and
the two pins of each lane within 3.4 ps at SS and 2.7 ps at FF. Every
trunk runs over 95% of its path on M6 and M7. The packet buffer's 2,009
registers arrive at 471.2 to 653.8 ps below a trunk end at 239.3 ps,
which sets the insertion and skew misses of section 5 (review finding D1).

7. Release runs
===============

The lane's release run (``signoff run signoff/hca_lane.toml --release -j
6``) gave SIGNOFF PASS with 30 checks. The top's record was renewed first
by ``--only bench,size,placement,routing,slack,power,exceptions,constrained
--record``, since a release run cannot record. The top's first release
run, at -j 12 beside the flat checks, the trunk table and the idle power
build, was stopped by the kernel's out-of-memory killer (a 10.5 GB Python
process of the run) about seven minutes in, and printed no verdict. The
second, at -j 10 with only the scan simulation and the idle power
simulation beside it, gave::

    FAIL  lvs          6 of 7 items passed, 688 s
            fail wells: 1536 n-wells reach no tap (fill every row): 415.152,194.67 um, 582.768,194.67 um, ...
    PASS  mutants      2 of 2 items passed, 1637 s
    PASS  drc          3 of 3 items passed, 2399 s
            note: the deck ran on 400 of the die's 1998 windows; --seed draws others
            note: 365371 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL crevasse_hca (not signed off): 30 passed; failed: lvs; not applicable: frozen, antenna, faults

Every check passed but lvs, whose wells item is the open 'tool:' row,
which the release bars fail. IR drop was 1.63% on VDD (10.3 mV) and 1.37%
on VSS. The drc markers lie in 18 rules (V7.M8.AUX.2, V4.M5.AUX.2 and
V2.M3.AUX.2 the most), and none of the classes that the partial run of
runs/top_drc_1.rst found in the spine (GCUT.AUX.1, M4.W.5, V1.M2.EN.2,
M2.A.1, M3.A.1, M3.W.1) appears. The other windows of the die were not
checked.

Own checks beside it: ``make check-scan-full`` shifted all 36 chains (56,182
flops) on the release layout in 4,821 s, and ``make check-idle-power``
read 10.87% (11.67 of 107.31 mW at SS, limit 15%).

8. Not done
===========

The flat misses of section 5 and the clock insertion and skew misses have
no fix in this layout; the insertion and skew need the packet buffer's
tree split below its trunk end (D1) and shorter lane trees, which change
the tree stage and so the whole route. ``make signoff`` was not run as one
command from a clean checkout of the release commit; this build ran its
steps one by one, with the flavor-swap stage added part-way.

CI (.ci/run with an empty HOME) passed on a clean clone of commit 508f392
in 13 minutes 32 seconds.
