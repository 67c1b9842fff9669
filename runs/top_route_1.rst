.. ==========================================================================
.. top_route_1.rst  first routing of the top
.. ==========================================================================

===============================
crevasse_hca routing, first run
===============================

1. Repair on the built trees
============================

flow/top/cts_repair.tcl repaired setup (capped as in the lane) and then hold
on the trees of top_cts_1.rst. The figures at SS and FF with placement
parasitics are compared below.

==============================  ==============  ==============  ==============
figure                          after the tree  setup repair    hold repair
==============================  ==============  ==============  ==============
setup WNS at SS                 -190.6 ps       -83.8 ps        -83.8 ps
setup TNS at SS                 -23.02 ns       -0.32 ns        -0.32 ns
hold WNS at FF                  -140.0 ps       -140.0 ps       +5.0 ps
==============================  ==============  ==============  ==============

The worst setup paths are the ones the floorplan predicted (plan section
5.3): lanes 3 and 7's region_req over about 590 um of spine to the merge
and buffer enables, with 635 ps inside the lane from its cclk pin to the
pin::

    u_lane3 -> u_region/merge_enable   -83.8
    u_lane3 -> u_region/buffer_open    -70.8
    u_lane7 -> u_region/...            -40.0
    cmd_valid -> u_cmd/...             -19.7

2. Global routing
=================

flow/top/route.tcl routes signals on M2 to M7 and clocks on M4 to M7 with
adjustments of 0.50 (M2), 0.30 (M3) and 0.20 above. The first pass stopped
in the detailed router at the cclk and txclk ports (DRT-0074, no access
point), whose floorplan shapes are 0.5 um tall on M4, a horizontal layer.
The stage now redraws both one wire wide and 0.5 um long on the nearest M4
track. Global routing then left no overflow::

    M2             1070393        309003           28.87%             0 /  0 /  0
    M4             1527871        341553           22.35%             0 /  0 /  0
    M6             2129704        114617            5.38%             0 /  0 /  0
    M7             3879895         11270            0.29%             0 /  0 /  0
    Total         11806685       1071592            9.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 678720 um

Timing with the global routes of the second attempt: setup -68.4 ps at SS
(TNS -3.85 ns), hold -35.8 ps at FF (TNS -1.65 ns).

3. Detailed routing
===================

With the ports redrawn, the detailed router stopped with DRT-0255 on four
nets of bank 1 (u_event/u_buffer/g_bank[1]), the upper bank of the west
column::

    Maze Route cannot find path of net clknet_bank_1 in worker of routeBox ( 694260 183540 ) ( 698250 187530 ).
    Failed to find a path between pin ...g_bank\[1\].u_ram/u_macro/addr_in[1] and source aps
    Failed to find a path between pin ...g_bank\[1\].u_ram/u_macro/wd_in[79] and source aps
    Failed to find a path between pin ...g_bank\[1\].u_ram/u_macro/wd_in[98] and source aps

Three more attempts each changed one suspect, and each stopped with the
same error on the same pins (clk, addr_in[1], wd_in[79] or wd_in[98] of
bank 1):

=================================================  ==========================
change                                             result
=================================================  ==========================
bank clock buffers moved 10 um off the pin edge    DRT-0255, same four nets
core M5 straps kept 3 um off the banks' west       DRT-0255, same nets
edge (top placed again from the grid)
582 cells moved out of a 2 um band in front of     DRT-0255, same nets
each bank and legalized again
=================================================  ==========================

The grid and the rows in front of bank 1 were compared with those in front
of bank 3, which is mirrored the same way and raised no error. Both have
rows ending about 1 um from the pin edge and the bank's own M5 straps
landing on its M4 bars beside the pins. Bank 1 also has core M5 straps
with via stacks down to the rails 3.7 and 3.9 um from its pin edge, which
the 3 um keep-out of the second change left in place, while bank 3 has
none within 4 um. A diagnostic run outside the flow removed every M5
strap and via in the 5 um in front of the west bank column from the
globally routed database and ran the detailed router again: the same four
nets failed, so the straps are not the cause either.

The cause was then found in the router's pin-access warnings, read in a
diagnostic run of the route stage on the same database: all 267 pins of
each mirrored bank (banks 1 and 3), and no pin of the upright ones, are off
the routing grid::

    [WARNING DRT-0418] Term u_event/u_buffer/g_bank\[1\].u_ram/u_macro/rd_out[0] has no pins on routing grid

A bank's M4 pins sit 0.060 um above its base (rd_out[0] spans 0.048 to
0.072 um in the LEF), and the upright banks' pins are on the M4 tracks, so
the tracks lie at 0.012 um plus multiples of 0.048 um. The floorplan puts every bank's base
on a multiple of 0.048 um, which lands an upright bank's pins on the tracks
(1.104 + 0.060 = 1.164 um). A mirrored bank's pins then sit 83.94 um above
its base, 270.708 um for bank 1, which is 0.024 um between two tracks.
Bank 3 reached its pins off the grid, bank 1 did not for four of them.
flow/top/floorplan.tcl now steps the mirrored banks down by 0.024 um, which
puts their pins on the tracks, and the top is being placed and routed again
with it.

4. Rebuild with the floorplan fix
=================================

The top was placed, clocked and repaired again from the fixed floorplan
(commit 524cc1b). The tree stage's figures moved with the new placement:
setup -121.2 ps at SS after repair (TNS -3.39 ns, placement parasitics),
hold +4.9 ps at FF. Global routing left no overflow (698,745 um of wire;
setup -151.1 ps, hold -34.3 ps at FF with the global routes). The detailed
router then printed no DRT-0418 and no DRT-0255, and its violations fell
from 11,212 to 1,841, 773, 22 and 0. Fill and the KLayout merge with the
lane's GDS followed (6_final.gds, 163 MB), with the fakeram cells empty as
allowed. The stage's own extraction gives::

    drc violations         0
    wire length       635598 um
    setup wns slow    -161.9 ps
    setup tns slow   -9296.1 ps
    hold wns fast      -39.6 ps
    hold tns fast    -3186.6 ps
    hold wns slow      -14.9 ps

The top is routed and has a GDS, but its setup and hold misses are not
repaired after routing, and ``signoff run`` has not run on it.
