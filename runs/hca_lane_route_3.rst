.. ==========================================================================
.. hca_lane_route_3.rst  lane on the goal outline, routed and signed
.. ==========================================================================

=============================================
hca_lane on the goal outline, first full build
=============================================

1. What changed
===============

The lane was rebuilt from synthesis with the clusterer change of commit
b04951a (truncation pick without the late scan select, S6 labels resolved
at the alias table's entries, proved equal to the frozen RTL by
make check-equiv-clusterer) and on the outline of the die area goal
(commit 4477489): 157.248 x 104.760 um, 16,473 um2 against 16,500, core
156.384 x 103.680 um. The tree builder took leaf clusters of up to 30
sinks, and every stage gave cclk_aon its window of -60/+60 ps (commits
43e47e0 and b3ce36b).

2. Stages
=========

The figures of each stage are listed below, SS setup and FF hold, from the
stage's own reports (placement estimates up to the tree repair, global
routes, then the stage's extraction).

=================================  ==========  ============  ==========
stage                              setup WNS   setup TNS     hold WNS
=================================  ==========  ============  ==========
placement                          -3.4 ps     -0.04 ns      (ideal)
trees, before repair               -33.8 ps    -4.92 ns      -52.9 ps
tree repair                        -0.8 ps     -0.002 ns     +5.0 ps
global routes                      -52.7 ps    -19.89 ns     +0.6 ps
first detailed route (0 markers)   -45.1 ps    -9.42 ns      -9.4 ps
repair on the global routes        -12.1 ps    -0.04 ns      +5.0 ps
detailed route (0 markers)         -10.6 ps    -0.04 ns      -4.1 ps
ECO, shift-mode hold (0 markers)                             +5.0 ps
=================================  ==========  ============  ==========

The scan netlist is 6,456.3 um2 of cells (49,199 cells synthesized), and
the routed lane fills 51.02% of its core (scripts/utilization, limit 52%).
The trees, on placement estimates, reach the cclk registers and memories
in 189.3 to 207.1 ps at SS (17.8 ps of skew, the mean of early and late
arrival), the cclk_aon registers in 200.4 to 209.1 ps and the lclk ones in
145.0 to 157.9 ps, with 224 buffers on the cclk tree in four levels.

The first route read 45 ps worse on its extracted wires than the tree
repair on placement estimates, mostly in the truncation scan. A repair on
the routed database (flow/lane/eco_setup.tcl) stopped twice in its first
moves, with and without buffer removal::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_clusterer/place5161/Y' and net 'u_clusterer/net5161' ...

so it was dropped, and the repair now runs in the routing session on the
global routes held in memory, before detailed routing (commit d8dbfdd).

3. Sign-off
===========

signoff run signoff/hca_lane.toml --record on this layout: SIGNOFF FAIL,
26 checks pass, electrical fails and slack is open. goals passes
(die_area_um2 16,473), ir, drc, lvs, equiv, crossings, clocks (port skew
33.2 ps at SS against 44.6), gatesim, coverage and mutants pass; power is
21.0 mW.

======================  =====================================================
check                   figure
======================  =====================================================
slack setup/func/SS     -10.6 ps, 5 of 13,256 endpoints, TNS -32.7 ps,
                        s5_b_label[2] to s6_b_label[5]
slack hold              +5.0 ps
electrical slew         15 pins at SS over 0.32 ns (0.337 ns worst), 16 at FF
                        (0.348 ns), all in u_clusterer/u_alias/u_target_a
======================  =====================================================

The repair on the global routes ran no slew repair, and its setup repair
had no margin for the detailed wires. Both are added in commit
(lane routing: slew and capacitance repair and a 15 ps setup margin), and
the lane is being rebuilt from the tree repair with them.

4. Not measured
===============

The lane's own targets for its tree (20 ps between the sinks of one pin's
tree, 225 ps from a pin at SS with OCV) were read only on placement
estimates above; no check of the routed lane measures them yet.
