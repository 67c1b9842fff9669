.. ==========================================================================
.. hca_lane_route_1.rst  first global and detailed routing of the lane
.. ==========================================================================

========================================
hca_lane routing, first run
========================================

1. Run
======

The new stage flow/lane/route.tcl (``make -f flow/lane_route.mk
lane-route``) routed the clock tree database of hca_lane_cts_1.rst on 6
threads. Signals are routed on M2 to M5 and the clock nets on M4 and M5.
M1 holds only cell pins and rails, and nothing is routed above M5, which
the top keeps for itself. The SDC is read with the tree built, and timing
at global route uses parasitics estimated from the global routes. The
stage writes 5_1_grt.odb, stops with FLW-0161 if any overflow is left, and
then runs the detailed router and writes 5_2_route.odb.

2. Global routing
=================

2.1 Layer adjustments
---------------------

Two sets of adjustments were tried on the same database, in global
routing only. Both left no overflow after three to five extra iterations
(the first pass overflowed in both). The table below compares them.

=================================  ====================  ====================
figure                             stock                 chosen
=================================  ====================  ====================
adjustment M2, M3, M4, M5          0.25, 0.25, 0.25,     0.50, 0.30, 0.20,
                                   0.25                  0.20
overflow                           0                     0
wire length                        342,180 um            343,697 um
M2 usage of derated resource       42.8%                 49.9%
M2 demand                          173,269               134,085
M4 demand                          85,975                123,740
setup WNS at SS                    -76.4 ps              -73.3 ps
setup TNS at SS                    -61.94 ns             -59.76 ns
hold WNS at FF                     +3.7 ps               +3.4 ps
=================================  ====================  ====================

The chosen set moves about a quarter of the M2 demand onto M4, for 0.4%
more wire. M2 carries the pin access of every cell, so its demand is what
slows the detailed router and where its violations gather. M5 is almost
unused (2.6%) under either set, because M2 to M4 have room for nearly
every net and the router keeps short nets low. The stage
reports it as follows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              268921        134085           49.86%             0 /  0 /  0
    M3              500236        170213           34.03%             0 /  0 /  0
    M4              432105        123740           28.64%             0 /  0 /  0
    M5              412739         10856            2.63%             0 /  0 /  0
    Total          1614001        438894           27.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 343697 um
    [INFO GRT-0014] Routed nets: 48244
    [INFO GRT-0303] Global routing runtime = 00:00:52

2.2 Timing at global route
--------------------------

Timing with the global routes is listed below, with the clock tree stage
(placement parasitics) for comparison.

==============================  ==============  ==============
figure                          after tree      global route
==============================  ==============  ==============
setup WNS at SS                 -49.6 ps        -73.3 ps
setup TNS at SS                 -19.38 ns       -59.76 ns
setup WNS at FF                 n/a             +234.5 ps
hold WNS at FF                  +5.0 ps         +3.4 ps
hold TNS at FF                  0               0
hold WNS at SS                  +9.5 ps         +5.5 ps
==============================  ==============  ==============

Setup lost about 24 ps at the worst endpoint and tripled in TNS. The worst
paths are still close_tag_q on cclk_aon into u_clusterer/u_occupancy
row_a and row_b on cclk (-73.3 ps), the group of hca_lane_cts_1.rst that
pays the OCV loss between the two branches. Hold holds at both corners
with about 3 ps of its 5 ps margin left. No timing repair runs in this
stage.

3. Detailed routing
===================

The detailed router finished with no violations after six iterations, in
29 min 54 s of its own (6 min 37 s of it pin access). The whole stage,
global routing and extraction included, took 40 min 13 s. The
iterations are listed below.

=================  ==========  ========
iteration          violations  elapsed
=================  ==========  ========
0                  11,416      10:43
1                  1,389       10:34
2                  805         5:45
3                  16          1:48
4 (guides tiles)   8           0:02
5 (stubborn)       0           0:58
=================  ==========  ========

Most of the first iteration's violations were end-of-line keep-outs and
rechecks on M2 (4,551 and 2,029), in the pin rows. The last lines of the
log read::

    [INFO DRT-0195] Start 5th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 256534 um.
    Total number of vias = 485895.
    [INFO DRT-0267] cpu time = 02:44:00, elapsed time = 00:29:54, memory = 8481.25 (MB), peak = 9327.72 (MB)

The routed wire is 256,534 um, of which M5 holds about 6,300 um, and
nothing was routed on M1 or above M5.

3.1 Timing on extracted wires
-----------------------------

The stage first timed the routed block after extract_parasitics alone,
and its figures were those of global route to the picosecond, because
the estimates stayed in force. The timing section now writes the SPEF and
reads it for each corner. Those lines were run in a separate session on
5_2_route.odb, not yet inside the stage, and gave the figures below.

==============================  ==============  ==============
figure                          global route    extracted
==============================  ==============  ==============
setup WNS at SS                 -73.3 ps        -55.4 ps
setup TNS at SS                 -59.76 ns       -13.07 ns
hold WNS at FF                  +3.4 ps         +1.4 ps
hold TNS at FF                  0               0
hold WNS at SS                  +5.5 ps         +3.7 ps
==============================  ==============  ==============

Setup is 18 ps better than at global route and still fails. Hold is met
at both corners, with 1.4 ps left at FF.

4. Open
=======

Setup is not repaired in this stage and misses by 55.4 ps at SS. The
failing endpoints were not counted after routing. The stage has not yet
been run end to end with the SPEF lines, so reports/route.txt of this run
holds the stale global-route figures. Not run: antenna check and repair,
filler cells, the final database and sign-off.
