.. ==========================================================================
.. hca_lane_route_6.rst  lane clock trees sized on the routed wires
.. ==========================================================================

============================================
hca_lane: clock trees sized on routed wires
============================================

This record covers three builds of the lane's clock sizing
(flow/lane/clock_balance.tcl) from the rebuilt lane of
runs/hca_lane_route_5.rst, each in a folder of its own under build/ with
that lane's databases copied in, and the sign-off of the third.

1. Cause
========

The own check of the rebuilt lane (scripts/lane_tree.tcl on its final
netlist and extracted wires, SS with OCV) read the cclk tree's late
arrivals over 176.1 to 205.6 ps, a spread of 29.5 ps against the lane's
20 ps, and the cclk_aon tree's mean 30.2 ps after the cclk tree's (review
D3; 11.2 ps at FF). A walk of the routed tree (the same views and wires,
every buffer's output arrival and the late arrivals below each leaf) gave:

* The spread lies between the leaves, not inside them: the 200 leaf and
  memory buffers' outputs lie at 175.4 to 199.6 ps, and each leaf's own
  registers within 1 to 9 ps of each other.
* The two halves of the tree differ from the second level on: the fourth
  level's outputs below clkbuf_1_0_0 lie at 133.8 to 137.1 ps, those below
  clkbuf_1_1_0 at 141.3 to 145.0 ps, and the fourth-level groups' leaf
  means range from 178.1 (clkbuf_4_1, clkbuf_4_3) to 196.2 ps
  (clkbuf_4_11).
* The cclk_aon tree starts with six BUFx2 delay buffers stacked at the pin
  (clkbuf_aon_delay6986 to 6991), 18.8 to 22.5 ps each at SS and 42.2 ps
  for the last, which drives the wire to the tree's root. The tree stage
  added them until the two means met on the placement estimate.

2. Fix
======

flow/lane/clock_balance.tcl sizes both trees on the extracted wires:

* cclk: one drive step at a time (BUFx2 to BUFx24) on a buffer of the path
  from the pin to the latest register (stronger) or to the earliest
  (weaker), the step that narrows the spread of late arrivals at SS most,
  with each ps that the tree's mean moves counted as a ps of spread, until
  the spread is 15 ps or no step narrows it. A weaker step is refused where
  a register's clock slew at SS would pass 50 ps, and a buffer that clocks
  more than 10 registers stays at BUFx6f or stronger.
* cclk_aon: delay buffers come out of the chain at the pin while each
  halves the gap to the cclk tree's mean or better, and the last one is
  sized while each step narrows it.
* Function-mode timing is repaired around the moved arrivals (setup with a
  5 ps margin where the worst is below it, hold with the stage's 5 ps),
  the changed nets are routed and extracted, and a second pass runs only if
  the new wires left the spread above 18 ps or the means more than 8 ps
  apart.

3. First build: a stage of its own (build/lane_b1, 8 threads)
=============================================================

The first version was a stage of its own between routing and the ECO
(5_2_route.odb in, 5_3_balance.odb out), without the weight on the mean.

Eleven size steps took the estimated spread from 29.5 to 14.9 ps, and one
delay buffer out of the cclk_aon chain (19.3 ps) took the gap to -1.1 ps.
Hold repair added 52 buffers (hold at FF -1.8 ps after the sizing), and
the route of the changed nets left 0 violations in 3 min 21 s. On the
extracted wires of that route the stage read the spread at 14.1 ps (latest
210.8 ps), cclk_aon -0.7 ps after cclk at SS and -4.8 ps at FF, setup at SS
+5.7 ps and hold at FF +4.8 ps.

Two findings ended this build:

* The cclk tree's mean moved from 176.8 to 188.9 ps at SS (105.5 to 111.1
  ps at FF). Steps 8 and 10 took the root buffer clkbuf_0_cclk from
  BUFx12f to BUFx8, which delayed every register to gain 0.3 ps of spread.
  The top's trunks were matched to the old mean, so the next builds count
  the mean's movement against each step.
* The shift-mode ECO stage after it (eco.tcl, unchanged, in a session of
  its own on 5_3_balance.odb) stopped in its detailed route: 99 guides of
  zero extent (``Error2: bp.y() >= ep.y()``), 14,858 nets with ``pin not
  visited``, and ``checkConnectivity break, net cfg_wdata[22]``. Both
  databases held guides and wires for every net (49,205 of 49,288 nets on
  5_3_balance.odb, the rest without pins to join), and the same ECO on the
  route stage's own database routes cleanly, so the guides do not survive a
  second session of incremental global routing. The sizing therefore moved
  into the route stage's session, after its extraction, where the global
  router still holds its own routes (section 5).

4. Second build: the weight on the mean (build/lane_b2, 6 threads)
==================================================================

The weight on the mean kept the root buffer as it was. Eight steps took
the spread from 29.5 to 15.5 ps with the mean 2.7 ps later:

=====  ======================  ==================  ==========  ==========
step   buffer                  size                spread      mean moved
=====  ======================  ==================  ==========  ==========
1      clkbuf_1_0_0_cclk       BUFx12f to BUFx10   22.3 ps     +2.6 ps
2      clkbuf_4_3__f_cclk      BUFx12f to BUFx10   19.5 ps     +3.0 ps
3      clkbuf_memory_0         BUFx12f to BUFx10   18.1 ps     +3.0 ps
4      clkbuf_leaf_159_cclk    BUFx8 to BUFx10     16.8 ps     +3.0 ps
5      clkbuf_4_9__f_cclk      BUFx12f to BUFx16f  16.3 ps     +2.9 ps
6      clkbuf_4_11__f_cclk     BUFx12f to BUFx16f  15.8 ps     +2.8 ps
7      clkbuf_leaf_109_cclk    BUFx8 to BUFx10     15.6 ps     +2.7 ps
8      clkbuf_4_8__f_cclk      BUFx12f to BUFx16f  15.5 ps     +2.7 ps
=====  ======================  ==================  ==========  ==========

No step on the paths of the latest and earliest leaves (clkbuf_leaf_168
and clkbuf_leaf_142) narrowed it further. The cclk_aon chain lost
clkbuf_aon_delay6991 (19.3 ps, gap 27.6 to 8.4 ps estimated) and its last
buffer went from BUFx2 to BUFx3 (-3.5 ps estimated). Hold repair added 68
buffers (hold at FF -2.0 ps after the sizing). On the routed and extracted
result: spread 15.1 ps (late 186.7 to 201.7 ps), cclk mean 179.4 ps at SS
and 107.0 ps at FF, cclk_aon -6.3 ps after cclk at SS and -7.1 ps at FF,
setup at SS +10.9 ps, hold at FF +3.6 ps. The stage's output was not
taken further, since its ECO would meet the guides of section 3.

5. Third build: in the route stage's session (build/lane_b3, 8 threads)
=======================================================================

The sizing was then called from route.tcl right after its extraction, so
that the global router would still hold its own routes. It made the same
eight steps and the same chain changes as the second build (spread 15.5
ps, cclk_aon -3.5 ps estimated), and twice did not finish:

* First, the function-mode repair stopped with ``[ERROR EST-0104]
  inconsistent parasitics state``: the route stage had estimated
  parasitics on its global routes, so the estimator counted the size steps
  as edits that it had not seen. A standalone stage never calls the
  estimator, and its repair ran.
* With the changed nets routed globally (``global_route -end_incremental``)
  and the estimate brought up to date before the repair, the session
  stopped with signal 11 in the detailed router's pin access
  (drt::FlexPA::genPatternsGC, drt::FlexGCWorker::Impl::initDesign),
  called from the incremental global route in a session that had already
  run the detailed router.

route.tcl and lane_route.mk were set back to their committed form, and
the lane of main is still the lane of runs/hca_lane_route_5.rst.

6. What is committed
====================

flow/lane/clock_balance.tcl as a stage outside the chain (``make
lane-clock-balance``, 5_2_route.odb in, 5_3_balance.odb out), in the form
of the second build with the passes in a procedure and a check that every
net with two pins or more has wires after each route. That file, run as committed by ``make
lane-clock-balance LANE_BUILD=build/lane_b4 NUM_CORES=8`` on the route
stage's database of runs/hca_lane_route_5.rst, made the second build's
eight steps and chain changes and wrote its report
(reports/clock_balance.txt)::

    pass 1 routed    cclk spread  29.5 ps, latest 205.5 ps; cclk_aon mean after cclk  30.2 ps SS,  11.2 ps FF; setup slow    1.9 ps, hold fast  -3.7 ps
    pass 1 estimate  cclk spread  15.5 ps, latest 202.1 ps; cclk_aon mean after cclk  -3.5 ps SS,  -5.5 ps FF; 8 buffers resized, 2 chain changes
    pass 1 repaired  setup slow    5.5 ps, hold fast   5.0 ps, hold slow   8.8 ps
    pass 1 detailed route: 0 violations
    pass 2 routed    cclk spread  15.1 ps, latest 201.7 ps; cclk_aon mean after cclk  -6.3 ps SS,  -7.1 ps FF; setup slow   10.9 ps, hold fast   3.6 ps

The spread is read on late arrivals from the pin, as lane_tree.tcl reads
it; the lane's own check was not run on this output, since it has no final
netlist. Every net with two pins or more had wires after the route.

7. Open
=======

* Row lane_tree stays open at 29.5 ps on main's lane: the sizing reaches
  15.1 ps on routed and extracted wires, with the two tree means within
  7.1 ps at SS and FF, but its result cannot yet go on to the shift-mode
  ECO. The next step is to take the shift-mode ECO's edits into the same
  session as the sizing (its SDC cannot be read after the function-mode
  SDC there, so its hold repair needs another way in), or to route the
  die's changed nets afresh in the ECO with guides from one global route.
* Review D3 stays open for the same reason.

8. Own checks and lvs on main's layout
======================================

Beside the builds above, the checks that had not yet run on main's layout
(runs/top_eco_7.rst, build/top_rt2 with its sign-off output
build/signoff/top_rt2) were run on it:

* ``make check-idle-power CHECK_TOP_OUT=build/signoff/top_rt2``::

      idle_power_pct 10.87 limit 15 PASS (idle 11.6603 mW, workload 107.3119 mW, 500 to 2000 ns)

* ``make check-scan-full SCAN_FULL_DB=build/top_rt2/6_final.odb``, with
  the lane's final netlist in every lane's place::

      scan trace PASS: 56182 of 56182 flops on the chains
      scan PASS: 36 of 36 chains shift
      scan run time 5135 s

* ``signoff run signoff/crevasse_hca.toml --only lvs -D
  top_build=build/top_rt2 -j 2``, the 'tool:' row tried again (signoff
  1.6d, 499 s): wells fails with ``1536 n-wells reach no tap``, every other
  lvs item passes, the same as before.

A ``--release`` run of the top was not made on main's layout.
