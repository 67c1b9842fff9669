.. ==========================================================================
.. top_trunks_2.rst  trunks to the top's trees sized by their latency
.. ==========================================================================

==============================================
Trunks to the top's trees sized by tree latency
==============================================

1. Cause
========

On the routed top of runs/top_build_2.rst the registers of the top's own
trees arrived about 100 ps before the lanes' registers. Read on the trunk
stage's extraction (mean of early and late arrival at SS, ps from the cclk
port), the command unit sat at 346 to 369 ps, the merge nodes at 350 to
384 ps, the region control at 371 ps, and the lanes at about 453 ps (lane
pin 271 to 280 ps plus the lane tree's 177 ps). The east always-on group
still hung on a chain of delay stages and arrived at 550 to 563 ps. The
worst setup paths of the ECO followed from it, for example::

    u_merge/u_root/out_done[6] (clock 589.2 ps late)
      -> u_region/buffer_enable (clock 342.3 ps)           -155.5 ps

The trunks to the merge tree and the packet buffer ran direct, and the
always-on trunk was matched to the lane trunks' length, so none of them
allowed for its own tree's depth.

2. Fix
======

flow/top/trunk_draw.tcl (commit 1eb1625) reads each top tree's mean
latency below its trunk end on the routed wires of 5_2_route.spef, and sets
the trunk's length to the lane trunks' length plus the lanes' mean tree
latency less the tree's, divided by 0.37 ps/um. A trunk longer than its
direct path goes out and back on two corridors. The east always-on group
gets a trunk of its own in the north corridors, and its delay stages go.
The run used build folder top3b, a copy of the routed top3, with the
lanes' views of runs/hca_lane_route_4.rst.

The stage's figures are listed below (FLW-0510, FLW-0511).

==========  =========  =============  ==========  ==========  ==========
tree        registers  below the end  target      direct      drawn
==========  =========  =============  ==========  ==========  ==========
merge       946        172.5 ps       654.6 um    400.0 um    672.2 um
buffer      2,009      247.6 ps       451.5 um    517.4 um    533.0 um
aon_top     524        144.9 ps       729.2 um    117.5 um    755.1 um
aon_east    191        216.7 ps       535.1 um    473.9 um    552.8 um
==========  =========  =============  ==========  ==========  ==========

All 20 trunks lie in their corridors with no open, 95.7 to 99.7% of their
wire on M6 and M7, and the router's check with the corridor wires found 0
violations.

3. Result at the trunk stage
============================

The trunk ends moved as listed below (trunk_report.tcl, SS late).

==========  ===========  ===========
trunk end   top3         top3b
==========  ===========  ===========
merge       222.7 ps     269.5 ps
buffer      235.6 ps     235.8 ps
aon_top     226.0 ps     276.7 ps
aon_east    (chain)      214.1 ps
lane pins   271.4-280.0  271.5-280.3
==========  ===========  ===========

The register arrivals, read the same way as in section 1, are listed below.

========================  ===============  ===============
registers                 top3             top3b
========================  ===============  ===============
command unit              346.0-369.2 ps   394.9-417.8 ps
bunch counter             346.2-362.4 ps   395.3-411.1 ps
region control            370.9-371.7 ps   419.6-420.3 ps
far enables               525.8-537.5 ps   399.7-411.4 ps
merge nodes               349.7-563.4 ps   388.8-438.2 ps
packet buffer (u_event)   434.3-588.6 ps   431.5-588.7 ps
========================  ===============  ===============

The top's trees now lie 15 to 60 ps before the lanes' mean, where they lay
about 100 ps before it. Two faults of the sizing remain, both found by the
review of the change (doc/design_review.rst, D1 and D2). The slope of
0.37 ps/um is the trunks' average and not the cost of added wire, which
the routed trunks give as about 0.14 ps/um and 27 ps a repeater, so the
merge trunk gained 46.8 ps for the 94 ps asked and the west always-on trunk
50.7 ps for 116 ps. The target also took the lanes' tree from the lane's
placement estimate (195.9 ps) rather than its routed figure (176.9 ps).
The packet buffer's own tree spreads over about 160 ps, from 431.5 ps to
the flags' report tags at 588.7 ps, which no trunk length can remove.

4. ECO on the routed trunks
===========================

The ECO stages of commit a3ba4c2 ran on top3b's 5_2_trunks.odb (shift-mode
hold first, then function mode). Figures from the stages' own reports, SS
setup and FF hold:

==================================  ==========  ============  ==========
stage                               setup WNS   setup TNS     hold WNS
==================================  ==========  ============  ==========
trunk stage (routed, extracted)     -73.4 ps
ECO repair, before its routing      +0.3 ps                   +5.0 ps
ECO, after detailed routing         -38.5 ps    -1.66 ns      -10.5 ps
==================================  ==========  ============  ==========

The detailed routes of the repaired nets took back 39 ps of setup and
16 ps of hold, with 0 markers. A second round on the routed database
(flow/top/eco_route.tcl, commit e61c3d5: sizing and Vt swaps only, with
margins of 20 and 15 ps for what the routes take back) reached setup
+21.0 ps after its setup repair and setup +1.0 ps, hold +15.0 ps after its
hold repair, before its detailed routing. That routing had not finished
when the machine that held the build stopped; its build folder and the
databases of this record were lost with it, so the figures of sections 3
to 5 stand only as written here.

5. Sign-off on the first ECO's layout
=====================================

signoff run signoff/crevasse_hca.toml --only with every check but bench,
coverage, mutants and drc, -j 12 --record, on the final layout written
from the first ECO's 5_3_eco.odb (final.tcl of commit a3ba4c2). Verdict
SIGNOFF FAIL, 17 checks pass. The figures are those that the run wrote to
runs/signoff.csv and its report:

=========================  ==============================================
item                       figure
=========================  ==============================================
setup, func, SS            -38.5 ps, 95 endpoints; worst hop_valid to
                           u_cmd/g_slot[2].shifted[42]
hold, func, FF             -10.5 ps, 6 endpoints: u_bunch's close_tag
                           copies to the lanes' close_tag pins
hold, shift                -48.5 ps SS, -55.2 ps TT, -56.3 ps FF
                           (-219.7 ps on the earlier top)
output hold, shift         passes (-54.3 ps on the earlier top)
electrical                 passes (slew 198 to 222 pins over on the
                           earlier top, before tie-fanout repair)
clocks, port_skew          49.3 ps at SS against 44.6 ps: 17 of 67
                           command registers at 394.7 ps against the
                           mean register arrival of 444.0 ps
clocks, slew               97.7 ps at TT on 23 register clock pins, the
                           merge nodes' leaves on the east always-on tree
ir                         ERROR: 60 bump points of the configuration lay
                           off the new die (regenerated in commit 15d1b31)
lvs wells                  tool row still true (1,536 n-wells of the
                           lanes reported untied)
routing, levels, goals     failed; their items were not read before the
                           machine stopped
power                      203.46 mW
die area                   193,469 um2 (goal 196,000)
=========================  ==============================================

The command registers' early arrival follows from the sizing faults of
section 3 (review D2): the west always-on trunk gained about half the
delay it was sized for. The trunk stage now sizes on the fit and on the
lane's routed tree mean (commit 2548d48); the top is being rebuilt with
it on a new machine.
