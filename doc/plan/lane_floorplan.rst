.. ==========================================================================
.. lane_floorplan.rst  lane outline, memories, pins, power grid and clock tree
.. ==========================================================================

8.1 Lane outline
----------------

The lane is a rectangle of 3:2 with its long side on the link edge. The
link edge is the north edge of an unmirrored lane (lanes 0 to 3) and the
spine edge is its south edge. Lanes 4 to 7 are the same block placed MX, so
the link edge always lies on the die edge and the spine edge faces the
spine.

The outline is set by the lane's die area goal of 16,500 um2. The die is
the largest 3:2 rectangle within it whose core height is a whole number of
row pairs, so that the rails at the top and bottom edges are both VSS and
the MX copy stays on the row grid. The core sits inside margins of 0.432 um
on the east and west and 0.540 um (two rows) on the north and south, and
its width keeps the die at 3:2 on the 0.432 um site and track grid. The
netlist must then fit. Its scan netlist cell area grown by 4% for routing,
plus the memories, must take at most 52% of the core, or the floorplan
stops with an error. The lane of the first sign-off runs grew by 6.0% from
its scan netlist to routing (6,224.1 um2 to 6,598.0 um2 of cells and taps),
and 767 of its cells were clock buffers, where the present tree has about
224, so 4% is an estimate that the routed lane must confirm.

The outline and the estimate for the current netlist (MASK_ENTRIES = 16)
are shown below, beside the first estimate of the plan.

=============================================  ==============  ======================
item                                           first estimate  current netlist
=============================================  ==============  ======================
cells, synthesized                             24,000          49,199
scan netlist cell area                                         6,456.3 um2
routed growth                                  16%             4% (estimate)
routed cell area                               3,620 um2       6,714.6 um2
memories (2 x 702.2 + 280.9)                   1,685 um2       1,685.4 um2
die (width x height)                           124 x 83 um     157.248 x 104.760 um
die area (goal 16,500 um2 at most)             10,200 um2      16,473 um2
core (192 row pairs of 0.540 um)                               156.384 x 103.680 um
core area                                                      16,213.9 um2
routed utilization estimate (target 52%)       52%             51.8%
=============================================  ==============  ======================

The first outline of this netlist was sized with 16% growth and came out at
163.728 x 109.080 um. The lane's first sign-off runs were made on that
outline (runs/hca_lane_signoff_1.rst). The tree, chain and placement figures
of sections 8.6 to 8.8 were measured on that outline.

8.2 Memories
------------

The memories stand flush with the core's edges, each oriented with its pins
toward the logic. Every memory has its pins on one short side (M4, the west
side in R0). The two label memories take the top corners on the link edge,
one on each side of the link pins, with the decoder and the clusterer
between them. The west one is placed MY, so that both face the logic. The
cluster table stands in the east corner of the spine edge, below the east
label memory and next to the output stage that reads the closed clusters.
Each origin is moved inward onto the M4 track grid (0.048 um) and the site
grid (0.054 um), so each memory lies within one grid step of its edges.

If the core is shorter than a label memory, the table and two halos
(79.6 um), the table moves along the spine edge to just west of the east
memory's column. The memories are found by their masters, and the label
memory with the lower instance name goes west. The floorplan of the current
netlist on the outline of section 8.1 places them as shown below.

=========================================  ==================  ======  =========================
instance                                   master              orient  lower left, upper right
=========================================  ==================  ======  =========================
u_clusterer/u_labels/u_bank0/u_macro       fakeram_256x64      MY      (0.432, 61.680),
                                                                       (17.152, 103.680)
u_clusterer/u_labels/u_bank1/u_macro       fakeram_256x64      R0      (140.076, 61.680),
                                                                       (156.796, 103.680)
u_clusterer/u_table/u_macro                fakeregfile_128x64  R0      (148.446, 1.104),
                                                                       (156.806, 34.704)
=========================================  ==================  ======  =========================

Rows are cut 2 um around every memory. The pin side of each memory faces
open rows, which leaves room for the hold buffers that the fakeram inputs
need (about five an input at 50 ps each).

8.3 Pins
--------

Pins stand on M5 in the die margin, with at least 0.288 um (six M5 tracks)
between neighbours. They are grouped by interface as listed below. The
spine-edge groups stop 0.864 um short of the centre and at the halo of any
memory on that edge.

=================================================  ===========  =======================================
pins                                               edge         place
=================================================  ===========  =======================================
lclk, lclk_rst_n, link_valid, link_data[31:0]      link         between the two label memories,
                                                                link_data in bit order
cclk_aon, cclk, cclk_rst_n                         spine        centre of the edge, cclk at the exact
                                                                centre, cclk_aon 0.576 um west and
                                                                cclk_rst_n 0.576 um east of it
scan_mode, scan_en, scan_in, scan_out, cfg_*,      spine        west half, facing the command unit and
region_req, close_tag                                           region control at the west end
clu_ready, clu_valid, clu_data[63:0], done_tag,    spine        east half up to the cluster table,
trunc_tag, trunc_valid                                          facing the merge node, clu_data in order
=================================================  ===========  =======================================

8.4 Port budgets
----------------

The budgets follow the top floorplan of the plan: lanes of 124 um on a
134 um pitch, a spine 54 um high between the rows, the command unit, the
bunch counter and the region control beside the cclk root at the west end,
and each first-level merge node in the spine between its two lanes. Every
budget counts from the mean cclk arrival at the lane's registers, and the
lane's own tree is balanced to the top's, so clock latency cancels.

The delays that the top adds are estimates from the kit's wire model (M4 and
M5 at about 20 ohm and 0.18 fF a micron) with BUFx4 repeaters every 50 um,
about 30 ps a stage at SS, so 0.6 ps a micron. A register at the top is
taken at 50 ps of clock-to-output and 25 ps of setup. The derivation is
shown below.

=================================  ========================================  ================  ========
pins                               top path                                  estimate          budget
=================================  ========================================  ================  ========
cfg_valid, cfg_write, cfg_addr,    register at the west end, 500 um of       50 + 20 + 300     400 ps
cfg_wdata, close_tag (in)          spine to the farthest pin of lane 3       = 370 ps
cfg_rdata, cfg_done, region_req,   500 um to the west end, a gate and the    300 + 20 + 25     400 ps
trunc_tag, trunc_valid (out)       register's setup                          = 345 ps
clu_ready (in)                     node register, 100 um to the lane         50 + 20 + 60      200 ps
                                                                             = 130 ps
clu_data, clu_valid (out)          100 um to the node, skid mux and setup    60 + 20 + 20      200 ps
                                                                             + 25 = 125 ps
done_tag (out)                     100 um, the node's 8-bit tag compare      60 + 20 + 100     300 ps
                                   and setup                                 + 25 = 205 ps
link_data, link_valid (in)         1,560 ps at the top's port, its buffer    1,560 + 30        1,600 ps
                                   and 20 um to the lane on the die edge     = 1,590 ps
=================================  ========================================  ================  ========

Every cclk input has a minimum delay of 30 ps (a register's clock-to-output
at FF with no wire) and every output a minimum of 0 ps. Every pin is driven
by BUFx4_ASAP7_75t_R and loaded with 10 fF. cclk_rst_n and lclk_rst_n are
asynchronous and bounded to one cclk period into their synchronizers. The
scan pins are timed only in shift mode, at 3 ns (30% of the sclk period) each
way. Inside the lane, every crossing of the link FIFO (Gray pointers,
handshakes, the lane enable and the FIFO storage) is bounded to one cclk
period.

8.5 Power grid
--------------

The lane's grid is listed below. The M5 straps are the block's supply pins,
and the top crosses them with its M6 straps. Every M5 strap that passes over
a memory drops onto the memory's M4 supply bars. The M3 straps stop at the
memory halos, and none crosses a memory.

=====  =============  ========  ===========  ========  =====================================
layer  use            width     pitch        offset    connects to
=====  =============  ========  ===========  ========  =====================================
M1     rails          0.018 um  0.54 um      0         cell pins
M2     rails          0.018 um  0.54 um      0         M1
M3     straps         0.090 um  10.8 um      2.664 um  M2
M4     memory pins                                     M5, over each memory
M5     straps, pins   0.120 um  5.4 um       0.300 um  M2 (stacked), memory M4
=====  =============  ========  ===========  ========  =====================================

VDD and VSS straps of a layer are one strap width plus its spacing apart
(0.432 um on M3, 0.192 um on M5). The lane's share of static drop is 1% of
the rail. Well taps (TAPCELL_ASAP7_75t_L) stand every 25 um in each row, with
end caps at each row end and beside each memory halo.

8.6 Lane clock tree
-------------------

The lane has three clock pins, all at the spine edge centre except lclk. Its
trees start at the pins and are built after detailed placement. Every cclk
flop and memory, on either pin, must be balanced to the top's insertion
budget of 220 ps from the lane pin. The trees are specified below.

=========  =============  =====================================================  ===========
pin        clock          sinks                                                  budget
=========  =============  =====================================================  ===========
cclk       cclk           regional logic, the FIFO read side and the three       220 ps,
                          memories                                               20 ps skew
cclk_aon   cclk           cclk side synchronizers, the core reset synchronizer   220 ps,
                          and the region reset                                   20 ps skew
lclk       lclk           link input registers, FIFO storage and write side,     350 ps,
                          lclk reset synchronizer                                80 ps skew
=========  =============  =====================================================  ===========

The cclk and cclk_aon trees must match each other within 10 ps at the pins'
mean, so the pair stays within the 80 ps skew of a partition with the top's
OCV share. Clock buffers are LVT, and the tree is sized with the M5 wire
resistance (19 ohm a micron) rather than the platform's clock estimate of
51. The memories' clock pins are taken off the tree while it is built, so
they are not clocked early on a tree of their own. Each is then driven by a
buffer of its own in front of the memory, fed from the net above the
nearest register leaf. The cclk_aon tree has 33 sinks and comes out about
110 ps earlier than the regional tree, so buffers are added at its root
until the two means meet. In shift mode sclk arrives on all three pins, and
each chain stays in one scan domain, with the cclk_aon flops on the cclk
chains.

The two cclk pins are fed by separate branches of the top's tree that share
only the root. Their arrivals can therefore differ by the offset between the
branches, 10 ps at most, and by the OCV of everything below the root, 5%
early and late on about 500 ps at SS and 360 ps at FF. Timed as one clock
without that window, a path from a cclk_aon flop to a cclk flop that the
lane repaired to +5 ps of hold at FF could be about -41 ps in the block,
and the top sees such a path only through the lane's timing views. The
function-mode constraints therefore make cclk_aon a clock of its own, with
the edges of cclk and a source latency that spans the window, as listed
below. Sign-off declares the two clocks related.

======  =============  ===========  ===========  ==========================
corner  unshared tree  OCV at 5%    pin offset   window on cclk_aon
======  =============  ===========  ===========  ==========================
SS      about 500 ps   50 ps        10 ps        -60 ps early, +60 ps late
FF      about 360 ps   36 ps        10 ps        -50 ps early, +50 ps late
======  =============  ===========  ===========  ==========================

The constraints use 60 ps at every corner. A path between the cclk and
cclk_aon trees sees the window in both directions, so the lane's repairs
and its sign-off cover it. A path inside one tree has the same source
latency at launch and capture and gets the window back as reconvergence
credit. A port path from a cclk_aon register carries the window too, since
its budget counts from the mean arrival of cclk. Shift mode times every pin
on sclk, so the lane's ECO gives the cclk_aon pin the same window there.
The lane's timing views carry no window, because the top times the real
arrivals. The skew budget of a partition then holds 20 ps of lane tree,
10 ps between the pins and 50 ps of OCV at SS, the whole 80 ps.

The trees built on the placed netlist are listed below, from the lane pins
to every register and memory clock pin, as the mean of early and late
arrival at SS with placement parasitics. Hold is repaired, setup after the
tree is not.

==========  ======  =====  ========  ========  ========
tree        corner  sinks  min       mean      max
==========  ======  =====  ========  ========  ========
cclk        SS      5,886  193.7 ps  204.0 ps  213.6 ps
cclk_aon    SS      33     204.4 ps  207.6 ps  208.9 ps
lclk        SS      629    121.1 ps  128.5 ps  131.9 ps
both cclk   FF      5,919  113.8 ps  121.0 ps  127.4 ps
==========  ======  =====  ========  ========  ========

The skew over both cclk pins is 19.9 ps at SS and 13.5 ps at FF, and the
two tree means are 3.6 ps apart.


8.7 Scan chains
---------------

Every DFFHQN flop is replaced by the SDFHx1 of its own Vt at the floorplan
stage, keeping its name, and the four chains are stitched by location after
global placement. Each clock takes at least one chain and the rest go by
flop count. cclk_aon flops count with cclk, since both pins carry the same
clock (scan_clock_domain in flow/lane/setup.tcl). Each synchronizer's first stage is followed in its chain by its own
second stage, so it drives no new load and never ends a chain. SDFHx1 has
only QN, so the data inverts at every stage of a chain. The chains of the
current netlist are listed below. Chains go to the ports by clock name, so
the lclk chain takes the last port.

=====  =========  =====  ======================================
chain  clock      flops  pins
=====  =========  =====  ======================================
0      cclk       1,972  scan_in[0] to scan_out[0]
1      cclk       1,972  scan_in[1] to scan_out[1]
2      cclk       1,972  scan_in[2] to scan_out[2]
3      lclk         629  scan_in[3] to scan_out[3]
=====  =========  =====  ======================================

Seventeen synchronizers are paired this way: the two reset synchronizers and
the fifteen bit synchronizers of the link FIFO.

8.8 Placement
-------------

The netlist was placed and repaired at SS with 5% derates, the 3% setup
uncertainty and the scan flops in, with ideal clocks and placement
parasitics. The results are listed below.

=====================================  ======================================
figure                                 value
=====================================  ======================================
cells placed (taps and macros aside)   46,816
scan flops (SDFHx1)                    6,545
cell area (taps included)              6,319.9 um2
utilization at placement               46.0%
SLVT share                             2.0%
setup WNS / TNS at SS                  -24.8 ps / -0.93 ns (95 endpoints)
hold WNS at FF, ideal clocks           -16.3 ps (fakeram_256x64 data inputs)
=====================================  ======================================

The worst setup slack is 2.8% of the 892.857 ps period. The failing
endpoints fall into the groups below.

===================================================  =========  ========  ======
from, to                                             endpoints  worst     levels
===================================================  =========  ========  ======
u_clusterer/u_entries used, u_clusterer/u_trunc      86         -24.8 ps  27
reported
u_clusterer/u_trunc pending, pending                 3          -3.2 ps   21
close_tag_q, u_clusterer/u_occupancy row_a, row_b    2          -2.8 ps   17
u_clusterer s5_a_label, s5_b_label, s6_a_label,      4          -1.3 ps   19
s6_b_label
===================================================  =========  ========  ======

The first group runs from the cluster table's full flag through the tag
scan of u_trunc and back into its pass decode in one cycle. It closes only
with a register in the clusterer's RTL. The others are within 4 ps.
