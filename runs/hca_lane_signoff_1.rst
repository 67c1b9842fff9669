.. ==========================================================================
.. hca_lane_signoff_1.rst  first full sign-off runs of the lane
.. ==========================================================================

==================================
hca_lane sign-off, first full runs
==================================

1. Runs
=======

``signoff run signoff/hca_lane.toml -j 6`` (signoff 1.6d) ran three times on
the lane's final layout, each a whole run in both modes (func, shift) at
SS, TT and FF. The first read the routing of hca_lane_route_2.rst, the
second and third the layout after the ECO stage flow/lane/eco.tcl. The
third is the standing result (commit 2fad1a1 with the same lane inputs,
build/signoff/hca_lane/report.json). Its verdict::

    SIGNOFF FAIL hca_lane (not signed off): 26 passed; failed: slack, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

The failed checks of each run are compared below.

==============  ============================================  =================================
run             failed                                        cause and fix
==============  ============================================  =================================
1 (route)       structure: 13 unread inputs                   reserved cfg_wdata bits, listed
                                                              under [[allow]]
                electrical: scan_in[1] to [3] reach logic     ECO stage buffers them
                with no buffer
                slack: setup func SS -49.4 ps; hold shift     hold: ECO stage repairs shift hold
                -19.8 to -22.5 ps (7 endpoints)
                crossings: Gray synchronizers cleared by the  gated_by names the request
                request synchronizer; shift reset entry       synchronizer; the shift entry goes
                matched nothing                               (shift is not searched)
                gatesim: merge_covers_lanes fired at time 0   the top's checks wait for a reset
                on seed 3                                     (hca_region_ctrl.v)
2 (first ECO)   lvs, routing, parasitics: 65 nets open        the ECO began incremental routing
                                                              after its edits; it now begins first
3 (ECO)         slack: setup func SS -49.3 ps                 open, needs a clusterer change
                record: no row in runs/signoff.csv            figure checks run with --record
==============  ============================================  =================================

2. Figures of the third run
===========================

The main figures are listed below.

=================================  ==========================================
figure                             value
=================================  ==========================================
synthesized / logic cells          47,309 / 42,965
registers                          6,545
placed cells (with fill aside)     48,772
cell area, utilization             6,542.3 um2, 47.6% of the core
wire length, DRC                   256,629 um, 0 violations
setup WNS, func SS / TT / FF       -49.3 / +201.7 / +308.5 ps
hold WNS, func SS / TT / FF        +16.1 / +11.2 / +5.0 ps
setup WNS, shift SS                +5,891 ps
hold WNS, shift SS / TT / FF       +10.1 / +8.5 / +5.0 ps
clock latency, skew (signoff)      186.3 ps, 89.1 ps
power at SS (workload)             23.13 mW, of which 14.55 mW memories
static IR drop                     0.28% (1.74 mV), limit 1%
lines / branches covered           100% / 99.3%
mutants caught, all / control      86.7% / 85.0%
bench hits per cycle               1.0000
=================================  ==========================================

The setup miss is 199 endpoints at SS, 3.49 ns in all, in the clusterer:
u_trunc/reported (103 endpoints) and pending (59) at -49.3 ps, and the s5
to s6 label words of the window update at up to -15.7 ps (13 endpoints),
which the review's R16 predicted as the update's tightest stage. The other
corners pass with 200 ps and more.

Not run here: the flat timing with the top, which needs the top's routed
layout (the top stops at detailed routing, runs/top_route_1.rst).
