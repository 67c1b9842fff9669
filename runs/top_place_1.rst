.. ==========================================================================
.. top_place_1.rst  first placement of crevasse_hca with the lane abstract
.. ==========================================================================

Top placement 1
===============

The first placement (make top-place) used the lane's abstract and timing
views written from the lane's pin-placed database. The lane's outline came
out at 168.48 x 112.32 um against the planned 124 x 83 um, so the die,
which the floorplan sizes from the abstract, grew from 600 x 220 um to
777.6 x 278.64 um. The lane trunks grew from about 485 um to 629 um.

::

    [INFO FLW-0201] die 777.600 x 278.640 um for a lane of 168.480 x 112.320 um
    [INFO FLW-0202] channel between lanes 0 and 1: 10.368 um
    lane0    u_region/g_lane\[0\].u_gate/u_icg        lane_clk\[0\]         629.0
    buffer   u_region/u_gate_buffer/u_icg             buffer_clk            749.2

Timing was read with ideal clocks of zero latency, and the worst paths all
ended at the region control registers.

::

    setup wns        -283.9 ps (slow, 5% derates, ideal clocks)
     -283.9  (top)  u_region  cclk -> u_region/buffer_open$_SDFF_PN1_/D
     -184.1  (top)  u_region  cclk -> u_region/lane_enable[7]$_SDFF_PN1_/D

Diagnosis. The lane's timing view carries the lane's own 220 ps of clock
insertion in every arc, while the top's registers were clocked at zero. Every
path out of a lane was therefore 220 ps too long, every path into a lane 220
ps too short, and the gates' enable hop 430 ps too long. The figures did not
describe the planned tree.

Fix. flow/top/latency.tcl now sets the plan's insertion as ideal latency
before the tree is built: 540 ps at the registers and banks, 110 ps at the
gates' clock pins, 320 ps at the lanes' cclk pins, and 320 ps on each lclk
with 100 ps at the lane's lclk pin. The scan ports' function-mode budgets
were also set to zero, since the chains end anywhere on the die and the
ports carry no function in that mode.

=====================  ==============  =============
figure                 run 1           after the fix
=====================  ==============  =============
setup WNS (slow)       -283.9 ps       top_place_2
setup TNS (slow)       -1,215.0 ps     top_place_2
hold WNS (fast)        -227.9 ps       top_place_2
=====================  ==============  =============

Unchecked in this run: routing congestion beyond the placer's estimate
(weighted congestion 1.088 at the end of global placement), and the lane
views' arcs, which come from a lane database that was not yet timing-closed.
