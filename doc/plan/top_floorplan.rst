.. ==========================================================================
.. top_floorplan.rst  crevasse_hca floorplan, clock trunks and power grid
.. ==========================================================================

5.1 Top floorplan
-----------------

The top is a spine between two rows of four lanes, closed at the east end by
a column that holds the packet buffer and the output FIFO. Records flow from
the lanes' spine edges into the spine, east along the merge tree to the
packet builder, into the banks and out of the east edge. Lanes 0 to 3 stand
upright on the north edge from west to east, and lanes 4 to 7 are mirrored
about the x axis (MX) on the south edge, so that every lane has its link
pins on the die edge and its spine pins on the spine. The cclk root, the ten
regional gates, the command unit and the bunch counter sit at the west end
of the spine, at the midpoint of the west edge.

The die is sized from the lane's abstract by the rule below, with the plan's
600 x 220 um as the least size. Every lane sits on a 0.432 um grid in x,
common to the M5 tracks and the placement sites, so its pins land on the
top's tracks, and each channel is rounded up to that grid.

===============================  ================================================
size                             rule
===============================  ================================================
core margin m                    1.08 um (four rows), so the outer rails get vias
edge strip s                     4.32 um between a lane's link edge and the die,
                                 for port buffers and the lclk multiplexers
channel c                        10 um between lanes and before the east column,
                                 12 um at most
spine                            43.2 um at least
bank column                      two banks of 16.72 um with a 12 um channel
east strip e                     14 um at least, for the txclk side and out_*
die width                        2m + 4 (lane width + 0.432) + 4c + 2 x 16.72
                                 + 12 + e
die height                       2 (m + s + lane height) + spine
===============================  ================================================

The sizes that follow from the lane's first estimate, from the lane of the
sign-off runs and from the lane's current outline (section 8.1) are compared below.
The lane's abstract is written from its own pin-placed database, so the top
grows with it. The die-area goal of the top's sign-off limits is
196,000 um2, which is the die with lanes at 52% and channels of 12 um at
most.

===============================  ==================  ==================  ==================
item                             first estimate      sign-off runs       current outline
===============================  ==================  ==================  ==================
lane outline                     124.2 x 82.89 um    163.73 x 109.08 um  157.25 x 104.76 um
die                              600.0 x 220.0 um    758.59 x 272.16 um  732.67 x 264.06 um
die area                         132,000 um2         206,458 um2         193,469 um2
spine (between spine edges)      42.9 um             42.9 um
channels                         10.15 um            10.37 um            10.37 um
east strip                       14.55 um            14.17 um            14.17 um
cclk port to lane 3 pin          486 um              627 um
===============================  ==================  ==================  ==================

The current outline's column follows from the rule above and has not been
floorplanned yet. The top built so far (runs/top_signoff_1.rst) used the
lane of the sign-off runs, and its die exceeds the area goal by 10,458 um2. The regions
of that floorplan are listed below, in um from the die origin.

=================================  ===================  ===============================
region                             x                    y
=================================  ===================  ===============================
lanes 0 to 3 (R0)                  1.30 to 687.31       157.41 to 266.49
lanes 4 to 7 (MX)                  1.30 to 687.31       5.40 to 114.48
spine                              1.08 to 697.68       114.48 to 157.41
bank column, west (banks 0, 1)     697.68 to 714.40     1.10 to 85.10, 186.77 to 270.77
bank column, east (banks 2, 3)     726.62 to 743.34     1.10 to 85.10, 186.77 to 270.77
east strip                         743.34 to 757.51     1.08 to 270.81
=================================  ===================  ===============================

The banks stand in the column's four corners with their pins facing west.
Each lower bank is placed R0 and each upper one MX, so that all four clock
pins lie at the inner ends of the banks, next to the spine's continuation
through the column, where the output FIFO and the txclk side are placed.
Rows end 1 um (x) and 1.08 um (y) short of every lane and bank, which keeps
their pins reachable from below M5.

The command unit and the bunch counter are held in a region of 80 um of the
spine, 5 um east of the gate cluster, next to the cmd_* ports. The region
control's logic is held in the 4 um strip between the two, beside the
enable registers that it feeds. The far enable instances of lanes 2, 3, 6
and 7 are left out of that strip. Their registers are fixed by the
floorplan (section 5.3), and their other cells are placed freely. The rest of the spine's logic is placed
freely, and the placer draws each merge node toward its lanes' record pins
and the packet builder toward the banks.

5.2 Pins
--------

Pins are placed by interface and edge as listed below. Horizontal edges use
M5 and vertical edges M4. cclk and txclk are fixed at the midpoints of the
west and east edges, and each lclkN sits on the die edge straight above or
below its lane's lclk pin.

=============================================  ======  =========================================
ports                                          edge    span
=============================================  ======  =========================================
cclk, cclk_rst_n, cmd_*, sclk, scan_mode,      west    the spine's height
scan_en, scan_in[35:0], scan_out[35:0]
lclkN, lclkN_rst_n, linkN_* (N = 0 to 3)       north   lane N's width
lclkN, lclkN_rst_n, linkN_* (N = 4 to 7)       south   lane N's width
out_data[63:0], out_valid, out_ready, txclk,   east    the spine's height
txclk_rst_n
=============================================  ======  =========================================

5.3 Clock root and regional gates
---------------------------------

The scan multiplexer of cclk is placed 1 um inside the cclk port, and the ten
regional gates (ICGx4_ASAP7_75t_L) stand beside it in two columns of five,
4 to 11 um from the west edge. The floorplan finds them from the data flow.
A gate is the driver of a lane's cclk pin or of a bank's clock pin, or any
other ICG on the same root net, and the cells of its ENA fan-in are placed
on the gate's row beside it, except the far enable instances. The lclk
multiplexers stand in the edge strip beside each lane's lclk pin, and the
txclk multiplexer at the east edge beside the txclk port. These cells are
placed FIRM before global placement.

The insertion budget at SS with OCV is 110 ps from the port to a gate's
clock pin, 210 ps along the trunk to the lane pin and 220 ps inside the
lane, 540 ps against the limit of 595 ps (75, 265 and 225 ps at the built
geometry, section 5). The gates lie within 12 um of the port, which leaves
the first segment to the root buffer and its wire.

A lane's region_req reaches its enable register in the same cycle, with no
register of its own, because the five-cycle wake has no cycle to spare. The
routed top (runs/top_signoff_1.rst) missed setup at SS on three paths of the
region control and the flags, which were changed as listed below.

=====================================  ==========  =========================================
path                                   routed top  change
=====================================  ==========  =========================================
flags to the buffer enable beside      -113.5 ps   the OR of the 256 flags registered ahead
the root                                           of the wire (section 4.5)
report_tag to the flags in u_flags     -56.8 ps    live window decoded once from the cursor
region_req of lane 7 to the merge      -41.2 ps    far enable registers midway along the
enable                                             spine
=====================================  ==========  =========================================

The enable registers of lanes 2, 3, 6 and 7 (u_region/u_far_enable2, 3, 6
and 7) are placed FIRM midway in x between the lane's gate and its
region_req pin, on the second row below the spine's north edge for a north
lane and the second row above its south edge for a south lane. The gate and
the pin are found through the lane's cclk and region_req pins. From the gate
cluster, region_req of lanes 3 and 7 crosses about 590 um of spine. From
midway it crosses about 290 um in its cycle, and the enable crosses about
300 um in the hop to the gate. The budgets of the two halves, with the wire
model of section 8.4 (0.6 ps/um), are compared below.

=====================================  ================  ===========================
segment                                budget            estimate at 0.6 ps/um
=====================================  ================  ===========================
region_req pin to far enable           400 ps (the       174 ps of wire, the enable's
register, in the cycle                 lane's output     OR and 25 ps of setup
                                       budget)
far enable register to gate, in the    250 ps            180 ps of wire, leaving
hop (section 5)                                          70 ps for the OR ahead of
                                                         the merge and buffer gates
=====================================  ================  ===========================

No placement of this arrangement has been run, so these are estimates, and
the routed figures will decide them.

5.4 Trunks
----------

Each gate drives its own trunk, reserved before placement as routing
obstructions on M6 and M7. A corridor is 0.32 um wide, room for a 0.16 um
trunk with double spacing, and corridors of one direction are 0.64 um apart.
Each trunk rises on M7 from the gate cluster in a column of its own, runs
east on M6 over its lane row, 1 um inside the row's spine edge and clear of
the M6 supply straps, and drops on M7 to the lane's cclk pin at the centre
of the spine edge. The merge tree's trunk ends at the middle of the spine
and the packet buffer's at the mouth of the bank column, where their own
trees start.

The lane trunks are matched in length with wire. Every trunk is made as long
as the longest direct one (lanes 3 and 7), and a shorter one runs east past
its lane and returns on the next corridor. The planned lengths are listed
below.

==============  ============================  ============  ===========================
region          gate                          length        route
==============  ============================  ============  ===========================
lanes 0 to 7    u_region/g_lane[N].u_gate     612.1 to      M7 rise, M6 out and back
                                              613.4 um      (direct for lanes 3 and 7)
merge tree      u_region/u_gate_merge         380.2 um      M7, M6 over the south row
packet buffer   u_region/u_gate_buffer        729.4 um      M7, M6 over the north row
==============  ============================  ============  ===========================

The 485 um of the budget's trunk segment follow from the planned lane. The
present lane makes the lane trunks 613 um long, which at the budget's rate
of 0.43 ps/um costs about 265 ps instead of 210 ps and brings the total
insertion to about 595 ps, the whole of the limit. The trunks that end on
trees of the top (merge tree, packet buffer and the two always-on groups)
are drawn after routing with the length that brings their trees' registers
to the lanes' mean arrival (section 5), and the lengths above are those of
the floorplan's reservation only.

The floorplan writes the plan to build/crevasse_hca/trunk_plan.tcl, with
each trunk's gate, net, length and segments. The clock-tree stage lifts the
obstructions that the plan names and draws each trunk along them.

5.5 Power grid
--------------

The grid runs from the rails to M9 as listed below. Within the top's rows
the M5 straps drop to the rails, and over the lanes the M6 straps cross the
lanes' own M5 strap pins, which are their supply pins. Each bank brings its
supplies out as M4 bars, which M5 straps laid over the bank join to M6.

=====  ======  ========  ==============  ===========================================
layer  dir     width     pitch (a net)   role
=====  ======  ========  ==============  ===========================================
M1     H       0.018 um  0.54 um         rails
M2     H       0.018 um  0.54 um         rails
M5     V       0.12 um   2.16 um         straps over the top's rows and the banks
M6     H       0.288 um  4.32 um         across the lanes' M5 pins
M7     V       0.544 um  10.8 um         to M8
M8     H       1.6 um    8.0 um          to M9
M9     V       1.6 um    8.0 um          under the bumps, the supply pins
=====  ======  ========  ==============  ===========================================

The vias between M6 and M7 are cut at a pitch of 0.078 um and those between
M8 and M9 at 0.114 um, which keeps the via arrays inside the deck's spacing.

Each rail is fed from bumps on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um
and VSS at (50 + 50i, 50 + 50j) um. VDD and VSS straps on M9 alternate 4 um
apart, so every 16 um pad covers two straps of its own net. The sign-off
model feeds each bump at three points (the pad's centre and 6 um either
side) on every M9 strap of its net under the pad, which spreads the current
as the pad does. flow/top/bumps.tcl writes these points from the grid, and
signoff/crevasse_hca.toml holds them as power.sources.

The static drop limit of 3% of the supply is shared as 1% inside the lane and
2% in the top, 12.6 mV of the 0.63 V at SS, because the two drops add.

5.6 Clock trees as built
------------------------

The first build of the top's trees (runs/top_cts_1.rst) departs from the
trunk plan of 5.4. The corridors are lifted before the trees are built, and
each gate drives an ordinary clock net to its lane pin, which the repair of
long clock wires repeats in the spine and channels. Each lane's cclk_aon pin
has a net of its own from a buffer beside the root, built the same way. The
merge tree and the packet buffer get a trunk to a buffer at the middle of
their registers, where their trees start, and the top's always-on registers
are split into those within 100 um of the root and the rest, each with a
tree of its own. Every branch is then balanced to the latest one with BUFx4
stages at its head, beside the gate cluster.

The measured latencies at SS (mean of early and late arrival, 5% derates,
placement parasitics) are listed below. A lane's total adds its own 204.0 ps
(cclk) or 207.6 ps (cclk_aon) from its pin.

======================  ================  ================  ================
branch                  gate clock pin    region pin        registers, mean
======================  ================  ================  ================
lanes 0 to 7, regional  127.7 to 128.9    467.0 to 488.9    671.0 to 692.9
lanes 0 to 7, aon       (no gate)         463.7 to 478.6    671.3 to 686.2
merge tree              128.9             (trunk end)       681.5
packet buffer           127.8             (trunk end)       673.7
top always-on           (no gate)                           673.9 to 687.0
======================  ================  ================  ================

The gates meet their 150 ps, but the common insertion of about 679 ps is
84 ps over the 595 ps limit. The trunks take 340 to 360 ps from gate to lane
pin against the 210 ps of the budget, because the repeaters that the repair
inserts are small and the trunks are not on M6 and M7. The drawn,
wire-matched trunks of 5.4 are the next step, and until they exist the
balance rests on buffer stages, which R21 of the design review ruled out.

The second build (runs/top_signoff_1.rst) keeps that structure and changes
three things that the first sign-off run of the routed top found. The
clock mux, an AO21x2, had driven the twenty branch heads itself with about
290 ps of slew at SS. A BUFx16f beside it now takes them over, which brings
the gates' clock pins from 128 ps to 65 to 66 ps and the common insertion
from about 679 ps to about 600 ps. The command port's registers sit on the
west always-on branch, whose balance is made of buffer stages alone, so
they came out 31 ps (SS) to 61 ps (FF) before the mean register arrival,
against 44.6 ps. Delay stages now go ahead of that branch while they bring
the worst corner's offset closer, which took one stage. Last, every leaf
whose estimated slew at SS exceeds 45 ps has its farther half of registers
moved to a copy of its buffer, which split eight leaves of the east
always-on tree.

The rebuilt trees' latencies at SS, on placement parasitics, are listed
below.

======================  ================  ================  ================
branch                  gate clock pin    region pin        registers, mean
======================  ================  ================  ================
lanes 0 to 7, regional  65.0 to 66.1      385.8 to 408.1    588.0 to 607.9
lanes 0 to 7, aon       (no gate)         389.3 to 415.4    594.2 to 622.4
merge tree              66.1              (trunk end)       606.3
packet buffer           65.0              (trunk end)       601.8
top always-on, west     (no gate)                           637.9
top always-on, east     (no gate)                           596.3
======================  ================  ================  ================

The west always-on registers sit later than the target by the port stage.
The command registers then lie 8.1 to 31.7 ps after the mean at SS and
10.2 to 28.7 ps before it at FF, on placement parasitics.

The third build (runs/top_build_2.rst) keeps these trees up to routing and
then replaces every branch from its gate or root buffer to its region pin
or tree with a drawn trunk (flow/top/trunk_draw.tcl), so the buffer stages
go. The lane trunks and their twins are matched to the longest direct one,
and the trunks to the top's trees are sized from those trees' latency on
the routed wires (runs/top_trunks_2.rst). The trunks as built are listed in
5.7.
