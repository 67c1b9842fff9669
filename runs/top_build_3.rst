.. ==========================================================================
.. top_build_3.rst  top rebuilt with trunks sized on the routed fit
.. ==========================================================================

==============================================
Top rebuilt with trunks sized on the routed fit
==============================================

1. What changed
===============

The machine that held the build folders of runs/top_trunks_2.rst was
replaced, so the top was rebuilt from synthesis on the lane of
runs/hca_lane_route_5.rst, with ``make top-route`` and ``make top-gds`` at
NUM_CORES=8. Four fixes went into this build.

* The trunks to the top's own trees are sized on the fit of the routed
  trunks (0.141 ps/um and 27.1 ps a repeater) against the lane trunks, and
  against the lanes' cclk tree mean on their routed wires, 176.8 ps,
  in place of the 195.9 ps placement estimate (commit 2548d48, review D2).
* The shift-mode ECO splits clock leaves on their routed wires
  (flow/top/clock_leaves.tcl, commit 3bc3219).
* The shift-mode hold repair has a 25 ps margin, and the function-mode
  setup repair removes no buffers (commit 18d8c49).
* A second repair on the routed ECO database (flow/top/eco_route.tcl,
  commit e61c3d5).

2. Stages to the trunks
=======================

The figures are each stage's own report, SS setup and FF hold.

================================  ==========  ============  ==========
stage                             setup WNS   setup TNS     hold WNS
================================  ==========  ============  ==========
tree repair (placement estimate)  -174.4 ps   -4.63 ns      +5.0 ps
global routes (0 overflow)        -238.6 ps   -10.67 ns     -51.7 ps
detailed route (0 markers)        -171.4 ps   -6.41 ns      -60.1 ps
trunks drawn (0 markers)          -71.6 ps    -3.18 ns      -79.9 ps
================================  ==========  ============  ==========

The routes before the trunk stage carry the tree builder's branches,
which the trunk stage replaces, so their setup is not a figure of the
design. The last row is the function-mode ECO's first timing line on the
trunk stage's extraction, where the nets that the shift-mode session
changed have no parasitics yet.

3. Trunks
=========

The trunk stage sized the four trunks to the top's trees as listed below
(FLW-0510, FLW-0511; lane trunks 164.6 ps on the fit).

==========  =========  ==============  ==========  ==========  =========
trunk       tree mean  wanted (fit)    drawn (fit) length      repeaters
==========  =========  ==============  ==========  ==========  =========
buffer      252.5 ps   88.9 ps         129.6 ps    534.7 um    2
aon_east    218.8 ps   122.5 ps        122.5 ps    484.7 um    2
merge       182.5 ps   158.9 ps        170.8 ps    635.1 um    3
aon_top     140.4 ps   200.9 ps        212.1 ps    735.8 um    4
==========  =========  ==============  ==========  ==========  =========

The packet buffer's trunk runs direct and is still too long, because
its tree alone takes 252.5 ps (review D1). All 20 trunks lie in their
corridors with no open, 95.7 to 99.8% of their wire on M6 and M7, and the
router's check with the corridor wires found 0 violations. The trunk
report on the extracted wires (SS late, ps from the cclk port) gives the
ends below.

==========  ===========  ===========
trunk end   top3b        this build
==========  ===========  ===========
merge       269.5 ps     288.4 ps
buffer      235.8 ps     239.8 ps
aon_top     276.7 ps     287.0 ps
aon_east    214.1 ps     205.9 ps
lane pins   271.5-280.3  271.6-280.9
==========  ===========  ===========

The fit does not hold for the longest trunk. Measured from head to end,
the west always-on trunk takes 233.7 ps against the lane and twin trunks' 215.0 to
226.3 ps, 14 ps more where the fit gave 47.5 ps more, so the top's
always-on registers still arrive about 25 ps before the lanes' mean
(140.4 + 287.0 against 176.8 + 276). The merge registers now arrive about
18 ps after it. Sizing on the measured delay of each trunk, drawn a second
time, is the remaining step of review D2.

4. ECO
======

The shift-mode session split 8 clock leaves of the east always-on tree
and the packet buffer's tree (worst 111.5 ps at SS on
clknet_4_10__leaf_aon_east_tree_clk, 7 registers 95 um from their buffer)
into 15 copies, tapped the nine scan clock inputs on the twin trunks and
repaired shift hold from -38.2 ps (FF) and -47.1 ps (SS) to +25.0 and
+50.1 ps with 1,159 new or resized cells, before routing.

The function-mode session repaired 69 slew violations, setup to +0.1 ps
and hold at FF from -79.9 to -35.5 ps (RSZ-0064, hold repair stopped
within its margin; the shift session's new nets still lacked parasitics).
Its detailed route then stopped in its second iteration, 50 minutes in::

    [INFO DRT-0199]   Number of violations = 6206.
    [INFO DRT-0199]   Number of violations = 335.
    [ERROR DRT-1231] Pin u_event/u_builder/first_record\[48\]$_DFFE_PP_/SI does not have access point

The ECO stages now retry such a route after the failing cell's nets lose
their wires (commit 2c4e09f). The function-mode session was started again
from 5_3_eco_shift.odb with it, followed by eco_route, the final stage and
sign-off; those had not finished when this record was written, so this
build has no sign-off figures yet, and the top's open rows keep the
figures of runs/top_trunks_2.rst.
