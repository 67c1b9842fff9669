.. ==========================================================================
.. top_eco_5.rst  trunks redrawn, scan taps buffered, wide-wire keep-out
.. ==========================================================================

=====================================================
The routed top's last ECO: trunks, taps and keep-out
=====================================================

The input is the routed database of runs/top_eco_4.rst (5_4_eco.odb of
build/crevasse_hca, the layout signed off as build/top4a). The new stage
is flow/top/eco_fix.tcl (5_5_eco_fix.odb, NUM_CORES=8), which the final
stage now follows. It reads the corridor wires as the trunk stage drew
them from build/crevasse_hca/trunk_corridors.tcl, which
flow/top/trunk_corridors.tcl writes from 5_2_trunks.odb.

1. Causes
=========

The sign-off of build/top4a left five classes open that the layout
itself causes. Each was traced in the database before the stage was
written.

* Spacing to the corridor wires (74 M6 and 1 M7 markers). The corridor
  wires are 0.16 um wide, so the M6 and M7 spacing tables want 0.072 um
  to them, and the router put signal wires on the next track, 0.032 um
  away (clu_data[35] at 153.216 um beside trunk_aon0_3, whose wire spans
  153.024 to 153.184 um). ``drt::check_drc`` on the flow's own database
  reports no marker in the same box (80 to 120 um by 152 to 154.5 um),
  with or without dont_touch on the trunk nets and with the guides
  removed, so the router does not hold its neighbours to the corridor's
  width. The stage holds the track on each side of every corridor wire as
  an obstruction while it routes the die.
* Short to VDD on M6 (lane 7's trunk). The corridor's M7 end lies at
  111.16 um, 0.048 um above the M6 VDD strap at 110.824 to 111.112 um, and
  the router's VIA67 landing at 583.376, 111.120 um overlaps the strap's
  edge. ``drt::check_drc`` on the flow's database does report this one.
  Four twin trunks (aon4 to aon7) end the same way beside a strap.
* Rect Only and Lef58Enclosure on M7 at the heads of lane_clk[1] and
  aon_east_head_clk: the router's via landing reaches 0.011 um below the
  corridor wire's end.
* Data slew over 320 ps (6 pins at SS) and 331.4 ps at TT on
  u_txclk_mux/_3_/A: the ECO sessions resized and added cells without an
  electrical repair on the routed wires, and the txclk multiplexer's scan
  tap runs about 145 um on M2 from the end of twin trunk aon3 (7.2 kOhm
  from the repeater to the pin in the sign-off's SS extraction, 50 fF on
  the net).
* The twin trunks lost their corridor wires. The trunk table's path check
  (scripts/trunk_table.tcl, commit 9846339) found aon3, aon5 and aon7 at
  80.7 to 83.1% of their path on M6 and M7. In 5_2_trunks.odb every twin's
  last net has its two drawn pieces; in 5_3_eco_shift.odb the eight nets
  that the shift-mode session tapped for the scan clock (nine taps) have
  no wire at all, and 5_3_eco.odb has them routed again by the function-mode session
  as plain nets (trunk_aon5_3: 84.3 um on M4 and 14.2 um on M3 to lane 5's
  cclk_aon pin). No cell on those nets was resized or added, so the wires
  went in that session, which kept the tapped nets on its list of wires
  to keep; its records do not show which step took them.

The shift-mode hold miss on the FIFO pointer synchronizers, which the
flow never reported (runs/top_eco_4.rst), has its cause as well. In a
shift-mode session of the flow on 5_4_eco.odb, sclk has an arrival at
u_region/u_gate_buffer/u_icg/CLK (93.0 ps) and none at its GCLK or at any
register below it: the kit's Liberty gives the gate's CLK to GCLK arcs a
``when`` condition on ENA and SE, and with SE held at 1 the flow's timer
propagates no clock through them. The sign-off reads copies of the
sequential libraries without those conditions. The flow's shift-mode
repairs have therefore never seen a register behind a regional gate.

2. The stage
============

flow/top/eco_fix.tcl runs on 5_4_eco.odb with its extracted wires.

* Each trunk net's corridor rectangles (its M6 and M7 shapes of the
  trunk_wide width) are compared with the trunk stage's record. The eight
  twin nets trunk_aon0_3 to trunk_aon7_3 differ (4 to 16 pieces of
  router-drawn wide wire, 110.0 to 201.5 um, against two drawn pieces).
* Each scan tap leaves its twin at the corridor's far end, beside the
  lane's pin, through BUFx8 buffers, one every 70 um at most (the first
  2 um out, the last 5 um short of the multiplexer, none on a lane): two
  for each lclk multiplexer (114.4 to 117.5 um) and three for the txclk
  multiplexer (165.3 um).
* repair_design with 10% slew and capacitance margins found 12 slew
  violations, resized 2 cells and added 18 buffers on 12 nets.
* The eight twins, and lane 7's trunk for its landing on the strap, are
  connected again as the trunk stage connected them. Each keeps its
  driver and takes a terminal at its corridor's near end; a load net takes
  the loads and a terminal at the far end; the corridor between them is
  an obstruction. A terminal on M7 within 0.15 um of an M6 strap moves in
  along its piece: 0.960 to 1.152 um on aon4 to aon7 and on lane 7.
* 262 obstructions hold the track beside each corridor wire on both
  sides, and the router routes the die afresh.
* The corridor wires are drawn again over the terminals, the load nets'
  wires and loads join their trunks, and landings up to 0.45 um past a
  corridor end are covered by lengthening the corridor (two heads,
  lane_clk[1] and aon_east_head_clk, by 0.011 um each).
* A routing check pass runs over the die with the corridor wires in
  place, as after the trunk stage, before extraction (in the third try of
  section 9, before the reconnected trunks get their corridor wires).

3. First attempt: router connections taken up (stopped)
=======================================================

The first version of the stage took up only the router's connections of
the tapped and landed trunks and kept their corridor wires, expecting the
router to connect the pins to them again. The full route reported no
violation, but a connectivity probe of the routed database (touching
wire, via and pin shapes of each net) found trunk_aon3_3's four pins in
four pieces and trunk_lane7_3's two pins apart: the router leaves a net
that already has a wire as it is. The session was stopped before its
extraction, and the stage now connects the trunks through terminals as
above. A dry pass of the final version without the routes
(ECO_FIX_DRY) ran through every step of the script before the full run.

4. Result of the first version (stopped by the machine's replacement)
=====================================================================

The final version of the stage ran on build/crevasse_hca of
runs/top_eco_4.rst (NUM_CORES=8). Its timing lines on the flow's own
extraction were setup -21.6 ps at SS (TNS -34.6 ps), hold +7.8 ps at FF
and +31.0 ps at SS. The connectivity probe found every trunk and scan tap
net in one piece, the twins with 81 to 101 um of M6 and 3.5 to 13 um of M7.
Its report line ``pins over 288 ps slew`` was void, since the session set
the slew bound as 0.288 in a session whose time unit is the ps (fixed
before the commit). The sign-off of that layout was started and ended
with the machine, which was replaced before it finished, and build/ was
lost with it. Before that, ``make check-idle-power`` on build/top4a's
sign-off output gave 10.76% (11.5255 mW idle against 107.1186 mW on the
workload, 500 to 2000 ns), within the 15% target.

5. Rebuild with two flow changes
================================

Both levels were rebuilt with ``make -j2 lane-gds lane-views top-gds
NUM_CORES=8`` on the new machine. The lane came out as before: its
sign-off gave SIGNOFF PASS with all 28 checks, and its --record run left
runs/signoff.csv unchanged (setup +1.7 ps at SS, hold +5.0 ps at FF). The
top took about 2 hours 30 minutes from synthesis to the final database.

Two changes went into the top's stages after the trunk stage.

* Shift mode sees the regional gates (commit eec63e2). The flow's shift
  sessions now read the sequential libraries without the gates'
  ``(ENA) + (!ENA * SE)`` condition, as sign-off does. On 5_2_trunks.odb
  after the clock leaves, the flow sees these shift-mode hold endpoints:

  ======================  ============  ============
  hold endpoints          before        after
  ======================  ============  ============
  below 0 ps at FF        54            197
  below 25 ps at FF       625           3,710
  below 0 ps at SS        31            36
  worst at FF             -38.2 ps      -79.9 ps
  ======================  ============  ============

  eco_shift.tcl then found 3,933 endpoints under its 25 ps margin and
  inserted 5,991 hold buffers (shift hold +25.0 ps at FF, +46.4 ps at SS,
  on unrouted buffers).

* Clock offsets in eco_fix.tcl (flow/top/clock_offsets.tcl). After the
  electrical repair, each cclk or txclk port register that lies more than
  60% of the port-skew bound before its clock's mean arrival gets a buffer
  in front of its clock pin, one per leaf net, and each register whose D
  input misses setup at SS gets up to five, while the paths from it keep
  10 ps of setup and its D input 10 ps of hold. The register set follows
  sign-off's definition (every register that a non-clock input reaches
  outside a path delay, and every register that reaches an output), and
  the session found the same 67 cclk port registers that sign-off counts.

The function-mode sessions on the rebuilt top gave these timing lines (the
flow's own extraction after each full route):

=====================  ==========  ============  ==========  ==========
stage                  setup SS    TNS SS        hold FF     hold SS
=====================  ==========  ============  ==========  ==========
eco.tcl, routed        -96.8 ps    -1.50 ns      -45.8 ps    +31.8 ps
eco_route.tcl, routed  -67.2 ps    -71.6 ps      +13.4 ps    +44.0 ps
=====================  ==========  ============  ==========  ==========

The worst setup endpoint after eco_route.tcl was u_region/buffer_enable,
which the packet buffer's commit pointer reaches from its own tree.

6. Clock offsets, first version (stopped)
=========================================

On 5_4_eco.odb the first version of the step brought the port registers
of cclk from 53.3 ps to 33.5 ps off the mean (22 buffers) and
u_region/buffer_enable from -67.2 ps to -10.2 ps (three buffers), and the
session's next timing line read::

    [INFO FLW-0391] clock offsets    setup slow   -10.2 ps  tns     -10.2 ps  hold fast    4.3 ps  hold slow   -1.2 ps

The run was stopped before its route. A second buffer in front of the same
register had taken the SS hold of its input paths below zero, and a copy
of the step with five buffers allowed for setup showed the scan input of
u_region/buffer_enable at -25.4 ps of hold (SS), from the register before
it in its chain. Function mode times scan inputs too. The step now takes
out a port buffer that leaves less than 10 ps of hold on its registers' D
inputs, and a hold repair with a 15 ps margin follows it. The same copy on
5_4_eco.odb then gave setup +5.0 ps at SS, hold +15.1 ps at FF and +22.3 ps
at SS, with 5 hold buffers.

7. Sign-off of the first layout (build/crevasse_hca)
====================================================

The stage's timing lines on its own extraction were setup +16.8 ps at SS
(TNS 0), hold -9.3 ps at FF and +1.8 ps at SS, with the router at 0
violations and the routing check at 0. A shift-mode session on the same
database and extraction read hold -24.3 ps at FF and -29.8 ps at SS (21
and 25 endpoints), against -84.6 ps and -78.3 ps on 5_4_eco.odb before
the scan taps were buffered.

The sign-off (every check but drc, -j 12, --record) ended::

    SIGNOFF FAIL crevasse_hca (not signed off): 20 passed; failed: grid, routing, ir, lvs, parasitics, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

What it closed against build/top4a:

* Setup passes at every corner (+16.8 ps at SS), and the port registers
  of every clock lie within their bound. Both pending rows asked to be
  removed.
* The 74 M6 spacing markers beside the corridor wires, the M7 markers at
  the trunk heads and the VDD short on lane 7's trunk are gone.

What it found:

* Nine trunk nets open (routing, lvs and parasitics): the eight twins and
  lane 7's trunk, each from its last repeater to the lane's pin. The
  routing check after the corridors were drawn again took up their
  corridor wires: trunk_aon0_3 had 195.8 um of wide wire on
  5_5_eco_fix_route.odb and 0.6 um on 5_5_eco_fix.odb, and the check
  still reported no violation. These nets have global route guides only
  at their ends, where the terminals stood, which is the likely reason;
  the trunk stage's nets keep their corridors through the same check. The stage's own extraction had the same
  hole (a driver pin and three resistors on trunk_aon0_3), so its timing
  lines did not see it. The nine Min_Area markers on M6 are the pieces
  left at the corridor ends.
* 48 supply pins on no net (grid), which stopped ir: the 24 clock delay
  buffers were marked dont_touch, and global_connect skips such cells::

      [WARNING ODB-0383] port_delay21513 is marked do not touch and will be skipped in global connections.

* Hold in function mode, -9.3 ps at FF and -0.6 ps at TT, on the scan
  inputs of two delayed u_cmd registers. Legalizing moved the first delay
  buffers 7 to 45 um from their drivers and up to 34 um from their
  registers, and the routed clock reached u_cmd/opcode[2] at 350.2 ps at
  FF against the 15 ps margin that the repair had set on unrouted nets.
* Shift hold -29.9 ps at SS (31 endpoints), -26.3 ps at TT and -24.3 ps at
  FF, on out_ready to the serializer's registers and on the write pointer
  to its synchronizer, both into the txclk tree that shift mode feeds
  through the scan tap.
* Data slew up to 322.5 ps at SS (8 pins), 321.0 ps at TT (4) and 335.5 ps
  at FF (21), against 320 ps, on one net of u_merge/g_half[1].u_node.

8. Second and third tries (build/top6)
======================================

build/top6 holds a copy of build/crevasse_hca up to 5_4_eco.odb, so that
the stage could run again beside the first layout's sign-off (``make
top-gds TOP_BUILD=build/top6 NUM_CORES=8``). The second try changed:

* The delay buffers are no longer marked dont_touch, so global_connect
  ties their supplies.
* The hold repair after the offsets gives the clock pins of the delayed
  registers a hold uncertainty of 35 ps in place of 10 ps for the repair
  alone (the 25 ps that the routed clocks came late), then takes it off.
  The repair line read setup +3.9 ps, hold +15.1 ps at FF and +44.0 ps at
  SS.
* After the routing check, a reconnected trunk whose corridor wire was
  gone got it drawn again. All nine had lost it (0.6 to 1.0 um left of 85
  to 94 um).

The drawn corridors did not join the router's wires in the extraction:
the stage's new annotation report named all nine drivers as partly
annotated. An extraction of the first layout's database from before its
routing check (5_5_eco_fix_route.odb, same script) annotated every driver
but the 287 tree dummy loads, which drive nothing, so the corridor and
the router's wires written before the check extract as one net, and the
check's rewrite of the net is what breaks it. The run was stopped.

The third try runs the routing check before the reconnected trunks get
their corridor wires, with their terminals in place and their corridors
and the tracks beside them still held, and draws the corridors after it.
Its router and check left 0 violations, and every driver was annotated.
Its timing line read::

    [INFO FLW-0391] extracted        setup slow  -313.5 ps  tns    -937.5 ps  hold fast   14.1 ps  hold slow   25.8 ps

The worst path runs from cmd_valid through five hold buffers that the
repair with the 35 ps allowance had put on the command inputs
(hold21549 to hold21556, 45.6 to 85.2 ps each at SS) to u_cmd/state[4].
The second try's line was the same, so its setup miss came from these
buffers too and not from the broken extraction. The third layout was
given to sign-off (build/signoff/top6) to judge the trunk, supply and
extraction fixes.

9. Fourth try (build/top7)
==========================

The allowance stays, but the repair that uses it leaves the command
inputs alone (a hold false path from cmd_data and cmd_valid for the repair
only): their hold passed on the first layout with the delayed clocks, and
their setup cannot pay for the buffers. Its first run (18:19, NUM_CORES=8, from
another copy of build/crevasse_hca up to 5_4_eco.odb) stopped after the
repair, which had added 35 hold buffers::

    Error: eco_fix.tcl, 288 invalid command name "reset_path"

OpenROAD names that command unset_path_exceptions (eco_shift_hold.tcl
had the same slip, corrected with it). The run was started again at
19:07 with NUM_CORES=10, so that it could end within the session; its
routes therefore differ from a run at 8 threads.

10. Sign-off of the third layout (build/top6)
=============================================

Every check but drc, mutants and record, -j 8, on build/top6 (``signoff
run signoff/crevasse_hca.toml -D top_build=build/top6 --out
build/signoff/top6``).

=======================  ======================  ======================
item                     first layout            third layout
=======================  ======================  ======================
setup, func SS           +16.8 ps                -319.8 ps (32
                                                 endpoints), cmd_valid
                                                 to u_cmd/state[4]
setup, func TT           passes                  -84.9 ps (1)
hold, func FF / TT       -9.3 ps / -0.6 ps       +14.1 ps / +25.2 ps
hold, shift SS           -29.9 ps (31)           -49.1 ps (42)
hold, shift FF           -24.3 ps                -39.6 ps (46)
open nets                9                       0
router rule markers      9 (Min_Area, M6)        0
parasitics               9 nets partial          complete
delay buffer supplies    48 pins on no net       connected
IR drop VDD / VSS        not run                 1.63% / 1.37%
data slew, SS            322.5 ps (8 pins)       341.2 ps (3 pins)
data slew, FF            335.5 ps (21 pins)      passes
port skew, cclk SS       39.4 ps                 passes
clock slew, TT           53.4 ps                 57.7 ps
lvs wells (tool row)     1,536 n-wells           1,536 n-wells
=======================  ======================  ======================

The trunk, supply and extraction fixes hold. The setup miss is the hold
buffers of section 8, which the fourth try leaves out. The worst shift
hold is again the output FIFO's write pointer into its synchronizer on
the txclk tree, whose shift clock comes through the buffered scan tap
after the flow's last shift-mode repair; no stage repairs shift hold on
the wires of the final route yet.

Own checks on the third layout's sign-off output (``make
check-clock-latency check-flat-timing-func-SS check-flat-timing-func-FF
check-flat-timing-shift-FF CHECK_TOP_OUT=build/signoff/top6``)::

    clock_insertion_ps cclk max 654.3 limit 595 FAIL
    clock_skew_ps cclk block 291.3 limit 100 FAIL
    clock_skew_ps cclk u_lane0 122.4 limit 80 FAIL
    flat_timing setup func SS wns_ps -289.4 tns_ps -701.5 limit 0 FAIL
    flat_timing crossing_setup func SS slack_ps -26.7 limit 0 FAIL from cclk_rst_n to u_lane7/u_cclk_reset_sync/rst_meta_n$_DFF_P_/D
    flat_timing hold func FF wns_ps 2.2 tns_ps 0.0 limit 0 PASS
    flat_timing hold shift FF wns_ps -19.8 tns_ps -216.8 limit 0 FAIL

The lanes' cclk skew fell from 148.6 to 202.4 ps (build/top4a) to 117.6
to 122.4 ps, and function hold across the hierarchy from -27.4 ps to
+2.2 ps at FF, with the twins on their corridors. The gates arrive 55.2
to 57.6 ps after the port, the lclk trees 191.8 to 192.7 ps (skew 28.0 ps)
and txclk 157.8 ps (18.5 ps). Idle power is 10.88% of the workload's
standard-cell power (11.6745 of 107.3261 mW, limit 15%). The shift SS flat
run was not made.

11. Not done
============

The fourth try (build/top7) passed its hold repair (setup +5.0 ps,
hold +15.1 ps at FF and +44.0 ps at SS on the unrouted changes) and was
still in its detailed route at 19:50, so its layout was not judged in
this session. The full drc of the top and the scan shift simulation
through all 36 chains were not run on these layouts. CI passed on a clean
clone of commit c227f64 in 15 minutes 5 seconds. No stage yet
repairs shift-mode hold on the final routes, and the last stage's
electrical repair still runs before its own route.
