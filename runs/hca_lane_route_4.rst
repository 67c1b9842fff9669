.. ==========================================================================
.. hca_lane_route_4.rst  lane routed with slew repair and setup margin
.. ==========================================================================

=================================================
hca_lane routed with slew repair and setup margin
=================================================

1. What changed
===============

The lane of runs/hca_lane_route_3.rst was routed again from its tree
repair (4_2_cts_repair.odb, byte for byte the same database), in build
folder lane3, with the routing session of commit 7077568: repair_design
with 10% slew and capacitance margins, then setup repair with a 15 ps
margin and hold repair, all on the global routes held in memory, before
detailed routing. Placement, trees and outline are those of the earlier
run.

The cclk_aon pin window of -60/+60 ps moved from the flow into the
function-mode constraints (commit 7ca0aa5). cclk_aon is now a clock of its
own with the edges of cclk and a source latency of -60/+60 ps, and the
sign-off configuration declares the two related. The timer takes the
window back as reconvergence credit on paths inside one tree, so only the
paths between the two trees and the ports reached from cclk_aon registers
carry it. The flow gave the same window on the pin at every stage of this
build, so the layout was repaired for exactly what sign-off now times.

2. Stages
=========

The figures are SS setup and FF hold from each stage's own report (global
routes, then the stage's extraction).

=================================  ==========  ============  ==========
stage                              setup WNS   setup TNS     hold WNS
=================================  ==========  ============  ==========
tree repair (placement estimate)   -0.8 ps     -0.002 ns     +5.0 ps
global routes (0 overflow)         -52.7 ps    -19.89 ns     +0.6 ps
repair on the global routes        -9.1 ps     -0.04 ns      +5.0 ps
detailed route (0 markers)         +1.0 ps     0             -3.7 ps
ECO, shift-mode hold (0 markers)                             +5.0 ps
=================================  ==========  ============  ==========

The repair on the global routes found one slew violation, inserted 92
buffers (11 to split loads), resized 867 cells (744 of them a Vt swap) and
added 38 hold buffers. The detailed routes came out 10 ps better than the
global routes in setup, as the earlier run had.

3. Sign-off
===========

signoff run signoff/hca_lane.toml -j 8 --record, with the constraints of
commit 7ca0aa5.

SIGNOFF PASS hca_lane: 28 checks pass, none fails (frozen, antenna,
rebuilt, levels and faults have nothing to judge). The main figures are
listed below, from build/signoff/hca_lane/report.json.

=========================  ==============================================
figure                     value
=========================  ==============================================
setup slack                +0.8 ps func SS, +135.7 ps TT, +203.8 ps FF
hold slack                 +4.6 ps func FF, +13.3 ps SS, +5.0 ps shift FF
die area                   16,473 um2 (goal 16,500)
routed utilization         51.05%
clock skew, port skew      83.3 ps, 43.6 ps (limit 44.6 ps at SS)
clock slew                 43.1 ps at TT (limit 60 ps)
power, IR drop             21.05 mW at SS, 0.28%
coverage                   100% lines, 98.7% branches
mutants                    86.7% (control 85.0%)
drc, lvs                   0 violations, pass
=========================  ==============================================

The electrical row of the earlier layout (15 pins of the alias table's
target select at 0.337 ns against 0.32 ns) and its setup row (-10.6 ps)
are gone, and both pending rows with them. The lane_pin_window row, kept
while sign-off could not time the window, is gone too.

4. Clock trees
==============

make check-lane-tree measures each pin's tree on the sign-off layout at SS,
with the derates of the function-mode constraints and without the pin
window. Insertion is the latest late arrival. Skew is the spread of late
arrivals, since the partition's budget holds the OCV apart, and the spread
from the earliest early to the latest late arrival is listed beside it.

==========  =====  ==========  =========  ========  =======  =======  ========
pin         sinks  earliest    latest     limit     skew     limit    with OCV
==========  =====  ==========  =========  ========  =======  =======  ========
cclk        5,886  149.8 ps    205.9 ps   225 ps    29.6 ps  20 ps    56.1 ps
cclk_aon    33     190.9 ps    227.6 ps   225 ps    8.1 ps   20 ps    36.6 ps
lclk        629    119.1 ps    154.9 ps   350 ps    15.4 ps  80 ps    35.8 ps
==========  =====  ==========  =========  ========  =======  =======  ========

The cclk tree averages 176.9 ps on the routed wires, while the tree
builder's placement estimate was 195.9 ps, and the cclk_aon tree starts
with six BUFx2 delay stages sized to that estimate, so its mean lies
32.5 ps after the cclk tree's. cclk fails on skew and cclk_aon on
insertion by 2.6 ps. Both stay in signoff/pending (row lane_tree) for a
rebuild from the tree stage, with the cclk_aon delay sized on routed wires
and a tighter leaf balance.

The check was seen to fail on a bad input: in a scratch netlist with one
31-load lclk leaf buffer replaced by HB1xp67, lclk failed with 148.3 ps of
skew against 80 ps and 267.2 ps of insertion; a missing or truncated SPEF
stops it with exit status 2.
