.. ==========================================================================
.. top_cts_1.rst  first clock trees of the top
.. ==========================================================================

===================================
crevasse_hca clock trees, first run
===================================

1. Run
======

The new stage flow/top/cts.tcl (``make top-cts``) built the top's trees on
the placed database, with the lane views written from the lane's clock-tree
database (4_1_cts.odb), on 4 threads. The stage lifts the trunk corridors
that the floorplan reserved, splits the root's loads into branches, builds
the trees, feeds each bank clock pin from the nearest leaf, and balances
every branch to the latest one with BUFx4 stages at the branch's head. The
repairs follow in flow/top/cts_repair.tcl.

The branches are listed below. A branch that ends on a lane pin counts with
the lane's own mean insertion from that pin, read from the lane's tree
report (204.0 ps from cclk and 207.6 ps from cclk_aon at SS).

====================  ====================================================
branch                built as
====================  ====================================================
lane N regional       gate u_region/g_lane[N].u_gate, one net to the lane's
                      cclk pin, repeated by the repair of long clock wires
lane N always-on      a buffer of its own at the root, one net to the
                      lane's cclk_aon pin, repeated likewise
merge tree            gate u_gate_merge, a trunk to a buffer at the middle
                      of its 946 registers (411.5, 136.7 um), a tree there
packet buffer         gate u_gate_buffer, a trunk to a buffer at the middle
                      of its 2,004 registers and 4 banks (647.7, 136.7 um)
always-on, west end   528 registers within 100 um of the root, a tree
                      from a buffer at their middle (82.3, 136.6 um)
always-on, east       187 registers further east, a trunk to a tree at
                      their middle (406.9, 135.5 um)
====================  ====================================================

2. What went wrong on the way
=============================

Four attempts came before this one, each stopped once its balance report
was read.

* Trees built from the gate cluster spread the merge and buffer trees over
  560 to 730 um of sink wire, and the tree builder's own latency balancing
  then added 127 delay buffers and put lane 0's pin at 1,183 ps. The
  trunk ends above cured it.
* The first balance loop let the target follow the latest branch, and
  each round's overshoot raised it: 601 buffers in 60 rounds and a target
  of 1,471 ps. The target is now fixed at the latest branch before balance,
  and each branch adds as many stages as its measured step allows.
* One buffer for all eight always-on lane pins was cloned by a later
  repair, and the clones bypassed the delay put in front of it: lanes 0
  and 4 were at 724 ps and lanes 1 and 5 at 232 ps. Each pin now has its
  own branch.
* insert_buffer moved only 528 of the 715 always-on registers to their
  new net; the other 187 stayed on the root and were left to the repair of
  long wires (arrivals 716 to 949 ps). The branch buffers are now made in
  the database, and the always-on registers are split by place.

3. Results
==========

Insertion at SS is the mean of early and late arrival at each register or
bank pin, with 5% derates and placement parasitics. The gates' clock pins
are at 127.7 to 128.9 ps from the cclk port, inside the 150 ps limit. The
branches are compared below, lane pins with the lane's own part added.

======================  =====  =========  =========  =========  =========
branch                  sinks  min ps     mean ps    max ps     skew ps
======================  =====  =========  =========  =========  =========
always-on, west end     528    670.6      687.0      720.8      50.2
always-on, east         187    663.6      673.9      686.6      23.1
merge tree              946    666.8      681.5      708.2      41.4
packet buffer           2008   656.2      673.7      788.4      132.2
lane pins, regional     8      671.0      681.8      692.9      21.9
lane pins, always-on    8      671.3      681.0      686.2      14.9
txclk                   156    139.4      142.8      146.9      7.5
lclk0 to 7 (lane pins)  8      52.4       52.6       53.0       0.6
======================  =====  =========  =========  =========  =========

Every cclk branch is within 25 ps of the others in its mean, but the common
insertion is about 679 ps against the limit of 595 ps. The trunks to the
lanes take 340 to 360 ps from the gate to the pin (the plan allows 210), of
which the repeaters that the long-wire repair put on the nets are most,
and the clock wire is estimated at M5 resistance while the trunks were
planned on M6 and M7. The corridors reserved by the floorplan were lifted
rather than drawn, so the trunks are neither on their planned layers nor
matched in wire, and the balance is made of buffer stages at the root,
which the plan ruled out (R21). The packet buffer's 132 ps of skew comes
from its banks' pins, which hang on leaves 3 um away. lclk and txclk are
well inside their limits.

Timing before the repairs, SS and FF with placement parasitics::

    setup wns slow   -190.6 ps
    setup tns slow -21225.4 ps
    hold wns fast    -140.0 ps
    hold wns slow    -140.8 ps

Open: drawn M6 and M7 trunks matched in wire with repeaters sized for
them, the bank pins' skew, and the insertion against 595 ps.
