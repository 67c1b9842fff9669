.. ==========================================================================
.. hca_lane_cts_1.rst  first clock trees of the lane
.. ==========================================================================

===============================
hca_lane clock trees, first run
===============================

The new stage flow/lane/cts.tcl (``make lane-cts``) built the lane's own
trees on the placed database of hca_lane_place_2.rst, on 4 threads. The
trees use LVT BUFx4, BUFx8 and BUFx12f with a BUFx12f root, and are sized
with the M5 wire resistance. The memory clock pins are off the nets while
the trees are built. The SDC is read again with the tree built, and hold is
repaired at both corners with a 5 ps margin and scan enable free. The stage
took 6 min 18 s::

    [INFO CTS-0010]  Clock net "cclk" has 5883 sinks.
    [INFO CTS-0010]  Clock net "cclk_aon" has 33 sinks.
    [INFO CTS-0010]  Clock net "lclk" has 629 sinks.
    [INFO CTS-0018]     Created 798 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 6.
    [INFO FLW-0153] 6 buffers on cclk_aon, tree means -0.8 ps apart
    [INFO RSZ-0032] Inserted 322 hold buffers.

Branches and memories
---------------------

The first trees put the always-on branch 114 ps ahead of the regional one
(89.6 ps against 203.9 ps mean at SS), because its 33 sinks need only two
levels. The stage now adds BUFx2 stages at the cclk_aon root until the two
means meet, which took six. With the memory clock pins on the nearest
register leaf, that leaf and the memories arrived 35 to 45 ps late and the
skew inside cclk was 57 ps. Each memory pin now has a BUFx12f of its own in
front of the memory, fed from the net above that leaf. The runs are
compared below (SS, mean of early and late arrival, per register).

======================================  ================  ================  ================
figure                                  first trees       cclk_aon          memory buffers
                                                          balanced
======================================  ================  ================  ================
cclk insertion (min, mean, max)         194, 204, 248 ps  194, 204, 251 ps  194, 204, 214 ps
cclk_aon insertion (min, mean, max)     86, 90, 91 ps     204, 208, 209 ps  204, 208, 209 ps
skew, both cclk pins                    161 ps            57 ps             20 ps
hold WNS at FF before repair            -69.5 ps          -42.5 ps          -23.0 ps
hold buffers                            583               461               322
setup WNS at SS after hold repair       -49.6 ps          -49.6 ps          -49.6 ps
setup TNS at SS after hold repair       -5.09 ns          -19.41 ns         -19.38 ns
======================================  ================  ================  ================

Results
-------

The trees of the last run are listed below, measured from the lane pins to
every register and memory clock pin.

==========  ======  =====  ========  ========  ========  ========
tree        corner  sinks  min       mean      max       skew
==========  ======  =====  ========  ========  ========  ========
cclk        SS      5,886  193.7 ps  204.0 ps  213.6 ps  19.9 ps
cclk_aon    SS      33     204.4 ps  207.6 ps  208.9 ps  4.5 ps
both cclk   SS      5,919  193.7 ps  204.0 ps  213.6 ps  19.9 ps
lclk        SS      629    121.1 ps  128.5 ps  131.9 ps  10.8 ps
both cclk   FF      5,919  113.8 ps  121.0 ps  127.4 ps  13.5 ps
lclk        FF      629    67.4 ps   74.2 ps   77.0 ps   9.6 ps
==========  ======  =====  ========  ========  ========  ========

Every cclk sink is within the 220 ps budget from the pin and the 30 ps of
skew. Hold is met at both corners (+5.0 ps at FF, +9.5 ps at SS, placement
parasitics). Setup is not repaired after the tree and fails at 1,188
endpoints, grouped below.

===================================================  =========  ========  ======
from, to                                             endpoints  worst     levels
===================================================  =========  ========  ======
u_clusterer/u_entries used, u_clusterer/u_trunc      125        -49.6 ps  27
reported
close_tag_q, u_clusterer/u_occupancy row_a, row_b    877        -39.4 ps  17
close_tag_q, u_clusterer/u_output member_of          7          -32.2 ps  23
u_clusterer s5_a_label, s5_b_label, s6_a_label,      14         -25.1 ps  19
s6_b_label
u_clusterer/u_trunc pending, pending, scan_tag,      79         -21.0 ps  23
done_tag
u_clusterer/u_output folds, u_clusterer/u_entries    83         -17.0 ps  19
and u_alias
===================================================  =========  ========  ======

The close_tag_q paths lost about 36 ps to the tree. close_tag_q is on
cclk_aon and its loads are on cclk, and the two branches share nothing
below the lane pins, so the 5% derates act on about 200 ps at each end with
no pessimism removed. The top's OCV share of the pair is budgeted in the
specification, but the lane's own paths pay it too.

A setup repair after the tree ran for 18 minutes without finishing its
first pass and was stopped, so the stage repairs hold only. Setup repair
after the tree, and an RTL fix for the u_trunc path and for the
close_tag_q fan-out across the two branches, are open. Not run: routing,
extraction and sign-off timing.
