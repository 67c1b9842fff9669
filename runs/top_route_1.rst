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

The detailed router stopped in both attempts with DRT-0255 on four nets of
bank 1 (u_event/u_buffer/g_bank[1]), the upper bank of the west column::

    Maze Route cannot find path of net clknet_bank_1 in worker of routeBox ( 694260 183540 ) ( 698250 187530 ).
    Failed to find a path between pin ...g_bank\[1\].u_ram/u_macro/addr_in[1] and source aps
    Failed to find a path between pin ...g_bank\[1\].u_ram/u_macro/wd_in[79] and source aps
    Failed to find a path between pin ...g_bank\[1\].u_ram/u_macro/wd_in[98] and source aps

The second attempt moved the bank clock buffers 10 um away from the pin
edge, with the same result, so the buffer was not the cause. The grid was
read next to the pins. The top's rows run to 696.65 um, 1 um short of the
bank's pin edge at 697.68 um, and a VDD M5 strap at 696.07 um drops to the
rails there with stacked vias (M3 and M4 pads at y = 191.95 um, beside
addr_in[1] at y = 192.08 um), while the bank's own M5 strap at 698.81 um
lands a via at y = 192.00 um. An M4 approach from the west and an M5 drop
from above are then both blocked for pins that lie on a rail's height. The
lower banks face the gap between the two bank columns, where no strap
drops, and route. Keeping the straps' vias and the row ends 2 to 3 um back
from each bank's pin edge is the fix, in flow/top/power.tcl, which needs
the top to be placed again; it is open.

No 5_2_route.odb, GDS or sign-off run of the top exists from this session.
