.. ==========================================================================
.. plan.rst  crevasse-hca specification and implementation plan
.. ==========================================================================

==============================
crevasse-hca specification
==============================

1 Design
========

crevasse-hca is the hit-cluster readout aggregator of one eight-link sector of
a pixel-detector back-end chip. Eight lane partitions each take one
10.24 Gb/s front-end uplink, find clusters of adjacent hits and pass 64-bit
cluster records to the top. The top merges the eight record streams in
bunch-tag order, packs them into events with a header, a count and a CRC-32,
buffers them in a 1,024 x 128-bit packet buffer and sends 64-bit words to the
output serializer. Configuration arrives as command packets on a 32-bit
valid/ready stream, and replies leave in the event stream. The ports,
registers and packet formats are specified in the interface document.

The block never stalls an uplink. Work that would overflow a lane's cluster
table or the packet buffer is dropped, and the event that lost it is flagged
as truncated. A bunch tag is closed by time, CLOSE_LATENCY bunches after the
bunch counter reached it, so a quiet or disabled lane never holds up the
others.

The block is built in ASAP7 at a 1.12 GHz core clock. The lane partition is
hardened once and placed eight times. The levels are listed below with their
measured sizes. Trial synthesis with every unit at full size and
MASK_ENTRIES at 16, the bottom of its range, gave about twice the cells of
the first estimate, because the clusterer's occupancy bitmaps, alias table
and entry tags are flops and ASAP7 has no flop with an enable. Nothing is
padded or cut to approach the first estimate.

=============  ============  =========  =====================================  ==============
level          module        instances  measured content                       first estimate
=============  ============  =========  =====================================  ==============
top            crevasse_hca  1          27,600 synthesized cells (38,400       17,000 cells
                                        placed), 4 fakeram_256x128
lane           hca_lane      8          47,300 synthesized cells (48,800       24,000 cells
                                        placed), 2 fakeram_256x64,
                                        1 fakeregfile_128x64
=============  ============  =========  =====================================  ==============

The sign-off limits hold the cells of each level at twice its measured
synthesized size (95,000 in the lane, 56,000 at the top) and set a goal on
die area of 16,500 um2 for the lane and 196,000 um2 for the top. The sizes
are derived in sections 5.1 and 8.1.

2 Clocks and modes
==================

The clocks are listed below. All functional clocks are asynchronous to each
other.

=============  ===========  =========================  ======================================
clock          period       source                     drives
=============  ===========  =========================  ======================================
cclk           0.892857 ns  chip PLL, west edge        lanes, merge tree, packet buffer,
                                                       command unit, bunch counter
lclk0 to 7     3.125 ns     deserializer of each link  write side of that lane's link FIFO
txclk          1.5625 ns    output serializer, east    read side of the output FIFO, out_*
sclk           10 ns        test controller            every flop, in scan shift only
=============  ===========  =========================  ======================================

Inside hca_lane the SDC clock names are cclk, cclk_aon (the same clock on
the always-on pin, with the window of section 8.6), lclk and sclk.

The block has two modes. In func the block runs. In shift, scan_mode and
scan_en are 1, every clock root multiplexer selects sclk, and every clock
gate is open through its test enable. Setup uncertainty is 3% of each period
and hold uncertainty is 10 ps in both modes.

3 Lane partition
================

3.1 Data flow
-------------

Each lane is a pipeline on its regional cclk, fed by the link FIFO and woken by
a small always-on part. The units are listed below in data-flow order.

==================  ===========  ==========================================================
unit                clock        function
==================  ===========  ==========================================================
link input          lclk         link_valid sampled every edge, data and FIFO storage
                                 written only on a valid word, loss marking
link FIFO           lclk, cclk   16 words with loss mark, Gray pointers, reset as a unit
wake                cclk_aon     region_req from the synchronized write pointer and the
                                 region's busy flag
decoder             cclk         tag in progress, trailers and implied ends
mask                cclk         MASK_ENTRIES parallel compares, column and row limits
clusterer           cclk         label memories, window update, cluster table, alias
                                 table, closes in tag order, done tag, truncation reports
registers           cclk         configuration and counters over cfg_*
==================  ===========  ==========================================================

.. include:: plan/lane_units.rst

4 Top units
===========

The top's units are listed below.

==================  ===========  ==========================================================
unit                clock        function
==================  ===========  ==========================================================
command unit        cclk (aon)   command packets, top registers, lane accesses, reply queue
bunch counter       cclk (aon)   bunch count, close_tag
region control      cclk (aon)   ten regional clock gates and their enables
merge tree          cclk         seven two-input merge nodes, done tags, lane numbers
packet builder      cclk         events, replies, CRC-32, truncation flags, lost events
packet buffer       cclk         four fakeram_256x128 banks, 1,024 x 128 bits
output FIFO         cclk, txclk  8 x 128 bits, reset as a unit
output              txclk        64-bit words on out_*, abort of a cut packet
==================  ===========  ==========================================================

.. include:: plan/top_units.rst

5 Clocking
==========

The cclk port feeds a scan multiplexer and a root buffer at the west edge
midpoint. The ten regional gates (ICGx4 or stronger, LVT) sit in one cluster
beside the root. Each drives its own trunk on M6 (horizontal) and M7
(vertical) over the partitions to its region, on a double-width,
double-spacing rule, with repeaters only in the spine and the channels. The
always-on branch (cclk_aon to every lane, the command unit, the bunch counter
and the region control registers) leaves the same root. Every clock buffer
and gate is LVT, and trunks are matched in length with wire rather than with
delay cells, so that they track at every corner.

Every cclk flop and SRAM, the always-on ones beside the root included, is
balanced to the same insertion delay. The budget at SS with OCV is shown
below, first for the planned outline and then for the built geometry, in
which the farthest lane pin is about 600 um of trunk from the gates.

===============================================  ========  ==============  ========
segment                                          planned   built geometry  limit
===============================================  ========  ==============  ========
port to gate clock pin                           110 ps    75 ps           150 ps
gate to lane pin (trunk)                         210 ps    265 ps
lane pin to flop or SRAM                         220 ps    225 ps
total                                            540 ps    565 ps          595 ps
===============================================  ========  ==============  ========

At the built geometry the trunk must cost at most 0.45 ps/um (about a
BUFx12f every 150 um on M6), and the lane's part is its built tree with the
late derate. These figures are judged on routed, extracted wires, because
placement estimates read the routed clock wires low.

Each lane's cclk_aon pin is then fed by a twin of its gated trunk, with the same length, layers and repeater positions, starting
beside the gate cluster. The twin runs in the adjacent corridor, 0.64 um
away, with a riser of its own, so the north row needs 15 M6 corridors and
the risers number 18. The two pins of a lane then arrive within 10 ps of
each other at every corner.

The other trunks end on trees of the top: the merge tree, the packet
buffer, and the always-on registers west and east of 100 um from the root.
Each is drawn on the same layers and rule, and its length is set so that
its tree's registers arrive, on average, with the lanes' registers. The
length is the lane trunks' length plus the lanes' mean tree latency less
the top tree's mean latency, read below the trunk end on the routed wires,
divided by the trunks' measured 0.37 ps/um. A trunk longer than its direct
path goes out and back on two neighbouring corridors. No branch is
balanced with delay stages, so every branch has the lanes' mix of wire and
cells and tracks them at FF. In scan
shift, sclk reaches the lclk and txclk multiplexers on clock wire that
tracks the cclk trunks, timed to arrive at the cclk leaf latency less that
tree's own insertion (about 415 ps at SS), and the skew left between the
domains is a shift-mode hold figure at FF. The trunks as built are listed
in section 5.7.

Skew is budgeted as 30 ps inside a lane tree, 15 ps between region pins and
about 45 ps of OCV on the 430 ps that are not shared below the root, which
keeps it under 100 ps across the block. At the built geometry the unshared
part is about 500 ps at SS and 360 ps at FF, so OCV alone takes about 50 ps
and 36 ps. Skew inside a partition is measured in context, between every
pair of the lane's registers and memories, and so includes the pair of the
lane's always-on and regional branches, which split at the root. That pair
is budgeted at 20 ps of lane tree, 10 ps between the two pins and 50 ps of
OCV, the whole 80 ps limit. The lane's own constraints carry the offset and
OCV between its two pins (section 8.6), so that the lane's repair and
sign-off cover the paths between its two cclk trees. lclk and txclk each
have their own short tree from the port, with insertion under 350 ps and
skew under 80 ps.

The region control's enable registers are clocked at leaf latency and the
gates about 500 ps earlier. The hop from an enable register to its gate
therefore has about 893 - 500 - 70 - 47 - 27 = 250 ps, where 70 and 47 ps
cover the register's clock-to-output, the derates and the gate's setup, and
27 ps is the setup uncertainty. A lane's region_req must reach its enable
register in one cycle. For lanes 3 and 7 that is about 590 um of spine,
which does not fit, so the enable registers of lanes 2, 3, 6 and 7 stand
about midway along the spine (section 5.3). region_req then crosses about
290 um in its cycle and the enable about 300 um in the hop.

The wake takes the first synchronizer edge, the second, the enable register
and the gate's next edge, which is three cycles after the first capture.
The first capture comes at most one cycle after the FIFO goes non-empty, or
two when the first stage resolves late, so the region opens within five
cycles. No cycle is left for another register on the way.

Port budgets are referenced to the mean cclk arrival at the block's port
registers, as the sign-off tool defines them. Chip integration must clock the
command router and the other cclk neighbours with the same insertion delay
(section 4.2 of the integration notes).

.. include:: plan/top_floorplan.rst

The table of 5.7 is written by ``make trunk-table`` (scripts/trunk_table.tcl)
from the sign-off output of the release layout of runs/top_eco_6.rst.

.. include:: plan/trunk_table.rst

6 Resets
========

Each clock domain has its own asynchronous active-low reset input,
synchronized on an ungated clock of that domain. Functional flops use
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
The synchronizers pass both edges of the reset, so each domain's clock must
run while its reset is asserted. While the cclk reset is asserted every
regional gate is held open. What a reset of one domain alone does at the
ports is specified in the interface document, section 12.

An lclk reset alone must also clear the FIFO's read pointer, which is on the
regional clock of a lane that may be idle. The synchronized lclk reset
therefore raises region_req until the read side has cleared its pointers, and
the write side is released only after it has seen that acknowledgement. The
output FIFO's write side is on the packet buffer's regional clock, and a
txclk reset alone raises the packet buffer's region request in the same way.

7 Scan
======

Flops are swapped to SDFHx1 in the database and stitched by placement, about
1,000 flops a chain, four chains per lane and four at the top (36 in all). A
chain never leaves its clock domain and never ends on the first stage of a
synchronizer. Reset synchronizers are bypassed by scan_mode.

8 Floorplan and power
=====================

.. include:: plan/lane_floorplan.rst

9 Sign-off
==========

Each level has signoff/NAME.toml, which includes the locked
signoff/NAME.limits.toml. The workload run of the top testbench gives the
activity for power, and the lane's power is taken through dut.u_lane0. The
bench prints the figure hits_per_cycle only in its backlog run, in which
every lclk runs faster than cclk so that each link FIFO stays non-empty for at
least 2,000 cclk cycles after its region has opened. The figure is the
smallest, over the eight lanes, of the words taken from the FIFO divided by
the cycles with a word waiting, both read from the lane's RATE register.
