.. ==========================================================================
.. hca_lane_cts_2.rst  lane clock trees with setup repair on the tree
.. ==========================================================================

========================================
hca_lane clock trees, second run
========================================

The lane was rebuilt from synthesis on commit 46e5282 with the flow of
this run (``make lane-cts NUM_CORES=8``). Synthesis and placement gave the
same figures as hca_lane_place_2.rst (46,816 cells, setup -24.8 ps at SS),
and the trees of flow/lane/cts.tcl came out as in hca_lane_cts_1.rst, to
the tenth of a picosecond. The new stage flow/lane/cts_repair.tcl then
repairs setup on the built trees and repairs hold again, and writes
4_2_cts_repair.odb, which routing now reads.

Setup repair on the built trees did not finish its first pass in 18 minutes
in the first run. Here it is capped at 300 passes over half of the
violating endpoints, without gate cloning. It took 22 minutes (11:31 to
11:53 UTC) on 8 threads, nearly all of it in the first phase, whose
required-time updates run over the whole propagated clock network::

    [INFO RSZ-0094] Found 1187 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 32 buffers, 4 to split loads.
    [INFO RSZ-0051] Resized 261 instances: 42 up, 1 up match, 0 down, 218 VT
    [INFO RSZ-0043] Swapped pins on 47 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0033] No hold violations found.

The figures at SS and FF with placement parasitics and 5% derates are
compared below.

==============================  ===============  ===============
figure                          after the tree   after repair
==============================  ===============  ===============
setup WNS at SS                 -49.6 ps         -40.7 ps
setup TNS at SS                 -19.38 ns        -2.63 ns
hold WNS at FF                  +5.0 ps          +5.0 ps
hold WNS at SS                  +9.5 ps          +10.5 ps
==============================  ===============  ===============

Repair took the close_tag_q fan-out into the occupancy rows off the list of
worst paths. What is left is the path from the entry table's used bits
through the idle test (nothing_held), the effective scan tag and the pass
decode into u_trunc/reported, 26 levels, which no sizing closes::

    u_clusterer/u_entries/used[34] -> u_clusterer/u_trunc/reported[110]  -40.7
    u_clusterer/u_entries/used[34] -> u_clusterer/u_trunc/reported[109]  -40.4
    u_clusterer/u_entries/used[34] -> u_clusterer/u_trunc/reported[100]  -40.2

It needs a change in the clusterer, which is open. Not run in this stage:
extraction and sign-off timing (see hca_lane_route_2.rst).
