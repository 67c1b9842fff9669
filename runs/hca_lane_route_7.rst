.. ==========================================================================
.. hca_lane_route_7.rst  the lane's clock sizing in the stage chain
.. ==========================================================================

==============================================
hca_lane: clock sizing in the chain, signed off
==============================================

This record covers the lane's stage chain with the clock sizing of
runs/hca_lane_route_6.rst in it: route (5_2_route.odb) to clock_balance
(5_3_balance.odb) to the shift-mode ECO (5_3_eco.odb) to a new slew stage
(5_4_slew.odb) to final, the lane's sign-off on that layout, and the own
tree check. Every run used signoff 1.6d and the lane's route stage output
of runs/hca_lane_route_5.rst, whose inputs are unchanged.

1. The ECO's route after the sizing
===================================

runs/hca_lane_route_6.rst left the sizing outside the chain because the
shift-mode ECO's detailed route, in a session of its own on the sizing
stage's database, stopped. Two variants of eco.tcl were run on the
committed sizing stage's output (build/lane_b4), side by side at 7
threads each:

* Existing wires kept, and ``global_route`` run afresh in place of the
  incremental one (build/lane_e1). The global router routed only the 98
  nets without wires (``Routed nets: 98``, 447 um) and left the wired nets
  as they were. The detailed router then read 7,517 nets with ``pin not
  visited``, reached 1,561,489 violations at the end of its first pass,
  and stopped with ``Error: checkConnectivity break, net cfg_wdata[22]``
  (signal 11). The incremental global route is therefore not the cause:
  the detailed router of a later session does not take the wires that it
  drew in the sizing session as reaching their pins.
* The same, and then every net's wires taken up with its guides kept
  (build/lane_e2). A check on the sizing stage's database found guides on
  all 49,221 nets that have wires. The detailed router routed the die
  afresh from the guides: 12,026 violations after the first pass, 1,558,
  1,078, 18, 1, 1 and 0, in 11 min 53 s.

This agrees with 'signoff help closing' (ECOs, asap7 at 20,000 cells and
more), where a route of the whole block from its guides took 20 minutes
and slack stayed within 7 ps.

The e2 result, read in function mode on its own extraction with the
sizing stage's report procedures:

::

    FUNC setup slow     9.5 ps  hold fast    2.5 ps  hold slow   14.0 ps
    final              cclk 5886 sinks, late 186.9 to 203.5 ps (spread 16.7), mean 180.2 SS / 107.4 FF
    final              cclk_aon 33 sinks, late 181.3 to 188.6 ps, mean 173.2 SS / 99.9 FF; aon after cclk -7.0 SS / -7.6 FF

The new route moved the spread from the sizing stage's 15.1 ps to 16.7
ps, still inside the 20 ps limit, and shift-mode hold at FF read +3.9 ps.

2. What changed in the flow
===========================

* flow/lane/eco.tcl starts from 5_3_balance.odb and its SPEF, gives the
  new cells' nets guides from a global route of the unwired nets (with
  the route stage's layer adjustments), takes up every net's wires (a net
  with wires and no guide stops the stage, FLW-183) and routes the die
  afresh.
* flow/lane_route.mk puts clock_balance ahead of the ECO stage.
* flow/lane/eco_slew.tcl, a new stage after the ECO (section 3).
* flow/lane/final.tcl reads 5_4_slew.odb, and the hand-off views and
  lane_tree.log read 5_4_slew.spef.
* The header of flow/lane/clock_balance.tcl was brought up to date; the
  stage's code is that of commit 1bf965c. Run again at 8 threads from the
  same route database after the header change (build/lane_b5), it wrote a
  5_3_balance.odb equal byte for byte to that of build/lane_b4 and the
  same report, so build/hca_lane took lane_b4's output.

3. Data slew after the fresh route
==================================

The first sign-off of the chain's layout (without the slew stage,
build/signoff/hca_lane_rt7a) failed one check::

    FAIL  electrical   9 of 13 items passed, 168 s
        fail slew/func/FF: 8 pins over; worst u_clusterer/u_alias/u_target_b/_3431_/B 0.3239 ns (at most 0.32), ...

All eight pins are loads of one net, u_clusterer/u_alias/u_target_b/net6161
(place6161, BUFx6f in SLVT, 69 loads), which the earlier route had given
0.2907 ns. The route stage repairs slew with a 10% margin on global-route
estimates, and the fresh route drew this net longer. Every other check
passed, slack included.

flow/lane/eco_slew.tcl repairs slew and capacitance on the ECO stage's
extracted wires with the route stage's 10% margin, and hold only where
the repair leaves a miss, then routes the changed nets in a session of its
own (eco_begin, eco_end and eco_detailed_route of flow/top/eco_common.tcl,
as the sizing stage does). On the chain's layout (build/lane_s1, 6
threads; build/hca_lane took its output)::

    routed           setup slow     9.5 ps  tns       0.0 ps  hold fast    2.5 ps  hold slow   14.0 ps
    routed: 8 pins over the slew limit
    Found 2 slew violations.  Inserted 3 buffers in 2 nets.
    49090 cells held, 3 new or resized; 2 wires taken up
    detailed route: 57, 6, 3, 0 violations (3 min 53 s)
    routed again     setup slow     9.6 ps  tns       0.0 ps  hold fast    2.5 ps  hold slow   14.0 ps
    routed again: 0 pins over the slew limit

Unlike the ECO after the sizing, this route in a later session worked: its
input is the output of a route of the whole die, as the sizing stage's is.

4. Sign-off and own check
=========================

``signoff run signoff/hca_lane.toml -j 6`` on the chain's final layout, with
views/hca_lane_*.lib written again by ``make views-lane`` from this
layout (build/signoff/hca_lane, 1,140 s)::

    SIGNOFF PASS hca_lane: 30 passed; not applicable: frozen, antenna, levels, faults

==============================  ===================  ===================
figure                          route_5 lane         this lane
==============================  ===================  ===================
setup, func SS                  +1.7 ps              +9.6 ps
hold, func FF                   +5.0 ps              +3.95 ps
hold, shift SS / FF             +8.0 / +5.0 ps       +4.2 / +3.95 ps
utilization                     51.04%               51.04%
wire length                     284,742 um           284,755 um
clock slew                      42.0 ps              43.6 ps
==============================  ===================  ===================

``make check-lane-tree CHECK_BUILD=build/checks_rt7`` on the sign-off's
final netlist and SS parasitics::

    lane_tree_pin cclk      insertion 203.5 limit 225 skew 16.7 limit 20 PASS
    lane_tree_pin cclk_aon  insertion 188.6 limit 225 skew 7.4 limit 20 PASS
    lane_tree_pin lclk      insertion 155.2 limit 350 skew 15.3 limit 80 PASS
    lane_tree: cclk_aon tree mean -7.0 ps after the cclk tree mean
    lane_tree PASS: 3 pins within their limits

Row lane_tree of signoff/pending (29.5 ps) is closed, and review D3 with
it: the two tree means lie 7.0 ps apart at SS (7.6 ps at FF in the stage's
reading), inside D3's 10 ps.

5. The top
==========

The lane's hand-off views changed with it (the cclk_aon pin's arcs come
about 34 ps earlier, and the lanes' cclk tree mean, from which the top
sizes its trunks, is 180.2 ps instead of 176.8 ps), so the top has to be
built again from its trunk stage. A first top build on the views of the
lane without the slew stage was stopped once the slew stage changed 11
figures of the slow view by up to 0.75 ps, and a second, on the final
views, was still running when the session's machine was shut down; no
top result of this lane exists from that session. The build folders of
that session went with the machine, so both levels are built again from
the commit that lands this record, by the steps of ``make signoff``, and
that run has a record of its own.
