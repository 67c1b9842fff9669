.. ==========================================================================
.. hca_lane_route_5.rst  lane rebuilt from the committed flow
.. ==========================================================================

========================================
hca_lane rebuilt from the committed flow
========================================

1. What changed
===============

The machine that held the build folders of runs/hca_lane_route_4.rst was
replaced, and every database went with it. The lane was rebuilt from
synthesis with ``make lane-gds lane-views NUM_CORES=8`` at commit
9561e17, with the flow of that record unchanged. Synthesis gave the same
49,199 cells and the tree stage the same cclk mean (195.9 ps at SS,
placement estimate), but the routed figures differ by a picosecond or
two, since the earlier build ran some stages at another thread count.

2. Stages
=========

The figures are SS setup and FF hold from each stage's own report.

=================================  ==========  ============  ==========
stage                              setup WNS   setup TNS     hold WNS
=================================  ==========  ============  ==========
global routes (0 overflow)         -52.7 ps    -19.90 ns     +0.6 ps
repair on the global routes        -9.9 ps     -0.04 ns      +5.0 ps
detailed route (0 markers)         +1.9 ps     0             -3.7 ps
ECO, shift-mode hold (0 markers)                             +5.0 ps
=================================  ==========  ============  ==========

3. Sign-off
===========

``signoff run signoff/hca_lane.toml -j 6 --record`` gave SIGNOFF PASS
hca_lane: 28 checks pass, none fails (frozen, antenna, rebuilt, levels,
faults and record have nothing to judge). The main figures are listed
below, from build/signoff/hca_lane/report.json.

=========================  ==============================================
item                       figure
=========================  ==============================================
setup, func, SS            +1.7 ps (close_tag_q[0] to u_clusterer/u_output)
hold, func, FF             +5.0 ps (u_regs, scan path)
hold, shift, SS            +8.0 ps
static IR drop             0.28% (1.77 mV, VSS at the region table SRAM)
power                      21.05 mW
die area                   16,473 um2
mutants, all / control     86.7% (26 of 30) / 85.0% (17 of 20)
coverage, lines / branches 100% / 98.7%
drc                        passes on 36 of the die's 176 windows
=========================  ==============================================

The lane's own tree check on its routed wires (scripts/lane_tree.tcl on
6_final.v and 5_3_eco.spef, written by the new lane-views output
handoff/lane_tree.log) reads the cclk tree at 205.6 ps late with a
29.5 ps spread of late arrivals against 20 ps, a mean of 176.8 ps, and the
cclk_aon tree at 224.9 ps against 225 ps, 30.2 ps after the cclk tree's
mean. The cclk skew stays pending (row lane_tree).
