.. ==========================================================================
.. top_build_2.rst  top on the goal-outline lanes with drawn trunks
.. ==========================================================================

===================================================
crevasse_hca rebuilt on the new lanes, drawn trunks
===================================================

1. What changed
===============

The top was rebuilt from synthesis (build folder top3) on the lanes of
runs/hca_lane_route_3.rst, with the far lane enable registers of lanes 2,
3, 6 and 7 midway along the spine, tie-fanout repair at placement, the
scan clock of the lclk and txclk multiplexers taken from after the cclk
root, and the regional trunks drawn in their M6 and M7 corridors on the
routed top (flow/top/trunk_draw.tcl, trunk_wires.tcl). The die is 732.672 x
264.060 um (193,474 um2 against the goal of 196,000) with channels of
10.368 um.

2. Stages
=========

The stage figures are listed below, SS setup and FF hold from each stage's
own report. Up to the routed stage the trees are the flow's balanced ones
(delay buffers ahead of the branches); the trunk stage removes those cells
(140) and draws the trunks.

=====================================  ==========  ===========  ==========
stage                                  setup WNS   setup TNS    hold WNS
=====================================  ==========  ===========  ==========
placement (planned latency)            -25.4 ps    -0.13 ns     (planned)
tree repair                            -146.7 ps   -3.13 ns     +5.0 ps
global routes (0 overflow)             -165.1 ps   -6.81 ns     -31.0 ps
detailed route (0 markers)             -90.1 ps    -1.33 ns     -50.0 ps
=====================================  ==========  ===========  ==========

The tie-fanout repair placed 219 TIELOx1 beside their loads, where one cell
held 225 inputs of a merge node before. The worst setup paths from the tree
stage on are the far lane enables' hop to the merge and buffer gates beside
the root and to the command unit through buffer_open::

    u_region/u_far_enable3/enable -> u_region/u_gate_buffer/u_icg/ENA   -146.7
    u_region/u_far_enable3/enable -> hop_reply[38]                        -62.0

Read on the tree database, region_req of lanes 2, 3, 6 and 7 reaches the
midway registers with +237.4, +144.5, +262.8 and +134.2 ps to spare, while
the enable of lane 3 misses the buffer gate's hop by 199.6 ps (280 um over
six buffers and an OR, about 1.2 ps/um, against the plan's 0.6). The
midway split of the plan does not fit these figures. The lane's region_req
leaves its pin 479 to 545 ps after its clock pin at SS, within the 400 ps
output budget the lane is built for, and the hop has no cycle to spare, so
the registers are to stand nearer the gates, at the split these slacks
give, with the hop's repeaters sized for the spine.

3. Trunks
=========

The trunk stage drew 19 trunks (54 BUFx12f repeaters, 73 nets). Its pin
connections were routed with the corridor obstructions and terminals,
then the 73 corridor wires were written as fixed wires and the router's
check found 0 violations. trunk_report.tcl read them on extracted wires,
in ps from the cclk port, SS late and FF early.

=======  ========  =========  =========  ======  ======  ========  =====
trunk    plan um   repeaters  gate pin   end SS  end FF  trunk SS  ps/um
=======  ========  =========  =========  ======  ======  ========  =====
lane0    591.3     3          55.7       280.0   163.4   224.3     0.379
lane1    591.3     3          56.0       271.4   157.6   215.4     0.364
lane2    591.3     3          56.2       273.7   158.7   217.5     0.368
lane3    591.3     3          56.8       276.8   160.9   220.0     0.372
lane4    592.2     3          58.3       276.3   161.4   217.9     0.368
lane5    589.2     3          58.3       274.4   159.6   216.1     0.367
lane6    591.3     3          58.2       276.1   161.0   217.8     0.368
lane7    588.2     3          58.1       273.1   159.1   215.0     0.366
merge    400.6     2          57.9       222.7   125.8   164.8     0.411
buffer   517.4     2          55.5       235.6   136.4   180.1     0.348
aon_top  591.3     2          53.5       226.0   139.4   172.5     0.292
=======  ========  =========  =========  ======  ======  ========  =====

Every trunk lies in its corridor with 96.1 to 99.7% of its wire on M6 and
M7 and no open. The gates' clock pins are 53.3 to 58.3 ps from the port
(150 ps limit, 75 ps budget). The eight lane pins lie 8.6 ps apart at SS
and 5.7 ps at FF, and each lane's cclk_aon pin, on its twin trunk with a
BUFx4 driver, arrives within 3.9 ps of its cclk pin at SS and 4.9 ps at FF
(10 ps target). The merge and buffer trunks run direct and end 37 to 57 ps
before the lane pins at SS.

4. Shift-mode taps
==================

The ECO taps the eight lclk multiplexers on their lanes' twin trunk ends
and the txclk multiplexer on lane 3's. The shift-mode hold repair then left
-40.4 ps at FF in its own session (156 cells).

5. Function-mode repair on the drawn trunks
===========================================

With the trunks in place of the balanced branches, the routed wires read
much worse setup, and the ECO's repairs before its detailed routing gave
the figures below (SS setup, FF hold, on the trunk stage's extraction).

==================  ==========  ===========  ==========
step                setup WNS   setup TNS    hold WNS
==================  ==========  ===========  ==========
routed, trunks      -155.5 ps   -22.72 ns    -99.2 ps
electrical repair   -155.5 ps   -22.11 ns    -99.2 ps
setup repair        -88.3 ps    -0.31 ns     -99.2 ps
hold repair         -88.3 ps    -0.31 ns     +5.0 ps
==================  ==========  ===========  ==========

The ECO's detailed routing, the GDS and the sign-off of this layout did not
run to the end in this session.
