.. ==========================================================================
.. hca_lane_route_2.rst  lane routing after setup repair on the tree
.. ==========================================================================

==============================
hca_lane routing, second run
==============================

flow/lane/route.tcl routed the repaired clock-tree database of
hca_lane_cts_2.rst on 8 threads with the layer adjustments of the first
run (M2 0.50, M3 0.30, M4 and M5 0.20). Global routing left no overflow.
The detailed router took 19 min 18 s and cleared its violations in seven
iterations::

    [INFO DRT-0199]   Number of violations = 11124.
    [INFO DRT-0199]   Number of violations = 1217.
    [INFO DRT-0199]   Number of violations = 803.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Timing is read with the stage's own extraction (rcx_patterns.rules, one
SPEF read for each corner). The figures are compared with the first
routing below.

==============================  ===================  ===================
figure                          first routing        this run
==============================  ===================  ===================
setup WNS at SS, tree           -49.6 ps             -40.7 ps
setup WNS at SS, global route   -73.3 ps             -65.3 ps
setup WNS at SS, extracted      -55.4 ps             -49.4 ps
setup TNS at SS, extracted      -13.07 ns            -3.49 ns
hold WNS at FF, extracted       +1.4 ps              +1.6 ps
hold WNS at SS, extracted       n/a                  +4.2 ps
overflow, DRC violations        0, 0                 0, 0
==============================  ===================  ===================

The worst paths all end in u_clusterer/u_trunc/reported, now from the
pending bits through the first-one pick, and from the entry table's used
bits through the idle test and the pass decode::

    u_clusterer/u_trunc/pending[63] -> u_clusterer/u_trunc/reported[110]  -49.4
    u_clusterer/u_trunc/pending[63] -> u_clusterer/u_trunc/reported[109]  -48.8

That register takes two 128-bit decodes in the cycle of their select and
needs a change in the clusterer, which is open. The hold minimum (+1.6 ps
at FF) is into a label bank's data pin. Sign-off timing of this layout is
in the sign-off run of the lane (runs/signoff_1.rst).
