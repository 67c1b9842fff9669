.. ==========================================================================
.. integration.rst  crevasse-hca notes for chip integration
.. ==========================================================================

===============================
crevasse-hca integration notes
===============================

1 Design
========

crevasse_hca is the hit-cluster readout aggregator of one eight-link sector
of the pixel-detector back-end chip, and the chip holds four instances of it.
Each of its eight lane partitions (hca_lane) takes one front-end uplink as
32-bit words from the chip's deserializer, finds clusters of adjacent hits and
passes 64-bit cluster records to the top. The top merges the records in
bunch-tag order, packs them into events in a packet buffer of four
fakeram_256x128 banks and sends 64-bit words to the output serializer.
Configuration arrives as command packets from the chip's control router, and
the replies return in the event stream. The ports, registers and packet
formats are specified in the interface document.

The block is a hard macro in ASAP7 with 28 SRAM macros. Its signals are
routed on M1 to M7, and its power grid reaches M9. Every figure in these
notes is of the release layout below, unless a section names another run.

========  ==================  ==================  ============================================
layout    lane outline        top die             state
========  ==================  ==================  ============================================
release   157.25 x 104.76 um  732.67 x 264.06 um  both levels built by the flow of commit
                                                  c075f53, routed and merged to GDS
                                                  (runs/top_eco_6.rst)
========  ==================  ==================  ============================================

2 Pins
======

The pins are grouped by interface, with one edge to each. Lanes 0 to 3
stand on the north edge and lanes 4 to 7 on the south edge, each in column
N mod 4 counted from the west. Links 0 and 4 therefore enter at the west end
and links 3 and 7 at the east end. The 459 ports are listed below by edge.

=====  ================================================  =====  ===========  =====================
edge   ports                                             count  clock        place and layer
=====  ================================================  =====  ===========  =====================
west   cclk                                              1                   edge midpoint, M4
west   cclk_rst_n                                        1      async        spine height, M4
west   cmd_data[31:0], cmd_valid, cmd_ready              34     cclk         spine height, M4
west   sclk                                              1                   spine height, M4
west   scan_mode, scan_en                                2      static,      spine height, M4
                                                                sclk
west   scan_in[35:0], scan_out[35:0]                     72     chain clock  spine height, M4
north  lclkN, lclkN_rst_n, linkN_data[31:0],             140    lclkN        lane N's width, M5
       linkN_valid (N = 0 to 3)
south  lclkN, lclkN_rst_n, linkN_data[31:0],             140    lclkN        lane N's width, M5
       linkN_valid (N = 4 to 7)
east   txclk                                             1                   edge midpoint, M4
east   txclk_rst_n                                       1      async        spine height, M4
east   out_data[63:0], out_valid, out_ready              66     txclk        spine height, M4
=====  ================================================  =====  ===========  =====================

Each lclkN stands on the die edge straight above or below its lane's own
lclk pin. Pins are at least 0.192 um apart. The west and east groups lie
within the height of the spine between the two lane rows, 1 um inside its
edges. On the release layout the spine spans y = 110.16 to 153.36 um.

In function mode scan_in is ignored. Each scan_out[i] still follows the
last flop of its chain on that chain's clock and toggles, and the chip must
ignore it.

3 Clocks and modes
==================

The block takes four kinds of clock, listed below. The functional clocks are
asynchronous to each other, and every crossing inside the block passes
through Gray-coded FIFO pointers or two-flop synchronizers. The chip need not
relate their phases. Every clock port, like every other input, is timed
as driven by a BUFx4_ASAP7_75t_R.

==========  =========  ==========  ==========================  =================  ===========
clock       frequency  period      source                      port               setup
                                                                                  uncertainty
==========  =========  ==========  ==========================  =================  ===========
cclk        1.12 GHz   892.857 ps  chip PLL                    west midpoint      26.79 ps
lclk0 to 7  320 MHz    3,125 ps    deserializer of link N      north or south     93.75 ps
txclk       640 MHz    1,562.5 ps  output serializer           east midpoint      46.875 ps
sclk        100 MHz    10,000 ps   test controller             west               300 ps
==========  =========  ==========  ==========================  =================  ===========

Hold uncertainty is 10 ps on every clock, and timing uses 5% early and late
derates.

The block has two modes, set as shown below. Only these two are constrained
and signed off. Capture (scan_mode = 1, scan_en = 0) has no constraints yet.

=====  =========  =======  ==============================  ==================================
mode   scan_mode  scan_en  clocks in use                   constraints
=====  =========  =======  ==============================  ==================================
func   0          0        cclk, lclk0 to lclk7, txclk     constraints/crevasse_hca.func.sdc
shift  1          1        sclk                            constraints/crevasse_hca.shift.sdc
=====  =========  =======  ==============================  ==================================

In shift mode sclk replaces every root clock. The cclk multiplexer
(u_cclk_mux) selects sclk from its port. The multiplexers of lclk0 to lclk7
(g_lclk[N].u_lclk_mux) and of txclk (u_txclk_mux) take sclk from after the
cclk root, at the output of the cclk multiplexer, instead of from the sclk
port. The shift clock of every domain then follows the cclk tree. Each
lane's lclk multiplexer is tapped at the far end of that lane's twin trunk
through two BUFx8 repeaters (114 to 118 um of branch), and the txclk
multiplexer at the end of lane 3's twin through three (165 um). The flow
builds these buffers in its shift-mode session ahead of that session's hold
repair, so the repair times the delay they add. scan_en holds every regional
clock gate open through its test enable, and scan_mode bypasses every reset
synchronizer. The functional clock ports are not used in shift.

Note that in OpenSTA the kit's clock gate passes no clock with its test
enable held at 1, so the flow's shift-mode sessions read the gate without
that condition, as sign-off does.

The root multiplexers are plain combinational multiplexers. scan_mode must
therefore change only while the clocks are stopped, and every domain must be
reset before function mode resumes.

4 Port budgets and clock arrival
================================

4.1 Budgets
-----------

The budgets of every port are listed below. The functional ones are the
specification's limits (signoff/crevasse_hca.limits.toml), and the function
mode SDC sets them exactly. Every output is loaded with 10 fF.

==============  ================================  ======  ===========  ========  ========
interface       ports                             dir     clock        max       min
==============  ================================  ======  ===========  ========  ========
command         cmd_data[31:0], cmd_valid         in      cclk         450 ps    0 ps
command         cmd_ready                         out     cclk         400 ps    0 ps
uplink N        linkN_data[31:0], linkN_valid     in      lclkN        1,560 ps  0 ps
output          out_data[63:0], out_valid         out     txclk        620 ps    0 ps
output          out_ready                         in      txclk        860 ps    0 ps
scan, func      scan_in[35:0], scan_out[35:0]     in/out  chain clock  50 ps     0 ps
every port,     all but the clocks and resets     in/out  sclk         3,000 ps  0 ps
shift
==============  ================================  ======  ===========  ========  ========

The 50 ps on the scan ports in function mode is a token, because they carry
no function there. In shift mode the functional inputs are held and the
outputs ignored, and they take the scan ports' budget only so that every path
is timed. The resets are asynchronous and carry no budget.

4.2 Clock arrival
-----------------

A budget counts from the mean arrival of its clock at the block's
registers, not from the clock port. The SDC finds that point with
at_mean_arrival (from the sign-off command's SDC library) and refers each
budget to the register nearest the mean. The mean is taken over the top's
own registers, because the lanes and the banks are macros at that level. The
sign-off holds every register on a port path within 5% of the period of that
mean, which is 44.6 ps for cclk and 78.1 ps for txclk.
The chip's tree must therefore deliver cclk to the command router, and txclk
to the output serializer's registers, with the block's insertion delay added
to the delay at which it delivers the same clock to the block's port, at every
corner and within the chip's own skew budget.

The link inputs differ. Every lclk register lies inside a lane and the top
has none of its own. at_mean_arrival then gives no reference register, and
the 1,560 ps count from the lclkN edge at the block's port. The deserializer
must present link data at most 1,560 ps after the lclkN edge that it sends
with it, both measured at the port, and the chip's routing must keep linkN_*
and lclkN matched to that end. The block's own lclk insertion of 191.8 to
192.8 ps (below) is already counted inside.

The arrival figures of the release layout are listed below. They come from
the clocks check of its sign-off on the final database (runs/top_eco_6.rst),
in function mode unless noted. The offset is that of the worst port
register from the mean, which is u_event/u_fifo/storage[0][64] for cclk and
u_event/u_fifo/read_gray[2] for txclk and sclk. Every offset is within its
limit at every corner.

========================  ========  ========  ========  ==========  =========
figure                    SS        TT        FF        registers   limit
========================  ========  ========  ========  ==========  =========
cclk mean arrival         453.6 ps  357.5 ps  303.9 ps
cclk port register        31.0 ps   25.9 ps   23.5 ps   67          44.6 ps
offset
txclk mean arrival        141.1 ps  104.5 ps  84.3 ps
txclk port register       4.4 ps    4.5 ps    4.7 ps    135         78.1 ps
offset
sclk mean arrival, shift  491.7 ps  384.5 ps  324.2 ps
sclk port register        66.8 ps   43.6 ps   30.1 ps   202         500 ps
offset, shift
========================  ========  ========  ========  ==========  =========

Over the 3,822 clock pins the worst slew is 51.0 ps at TT (u_cmd/state[4]),
against a limit of 60 ps.

The project's own clock checks on the sign-off output of the same layout,
with the lanes in place, give the figures below at SS with OCV. Skew is
taken with the common tree removed.

==============  ====================  =====================  ===========================
clock           insertion             skew                   limits (insertion, skew)
==============  ====================  =====================  ===========================
cclk            653.8 ps              290.9 ps across the    595 ps, 100 ps (80 ps inside
                                      block, 117.3 to        a lane)
                                      120.3 ps inside the
                                      lanes
lclk0 to lclk7  191.8 to 192.8 ps     28.0 ps                350 ps, 80 ps
txclk           157.2 ps              18.3 ps                350 ps, 80 ps
==============  ====================  =====================  ===========================

The latest cclk register (u_event/u_flags/report_tag[37]) is in the packet
buffer's region, and the cclk insertion and skew miss the specification's
limits (section 10). The block must meet the insertion limit before the
figures above can be fixed in the chip's tree.

On the layout that the flow of main builds (runs/make_signoff_2.rst,
commit 791fde6, whose Liberty views are those in views/), the packet
buffer's 16 late report_tag registers take their clock from the region's
root net (flow/top/clock_retap.tcl), and the lane's clock trees are sized
on their routed wires. There the own checks give cclk insertion 553.0 ps
(u_region/buffer_enable, within 595 ps) and skew 188.6 ps across the block
and 71.7 to 74.9 ps inside the lanes (within 80 ps); lclk0 to lclk7 192.1
to 193.1 ps with 27.9 ps of skew, and txclk 158.1 ps with 18.5 ps. Sign-off's
clocks check passes there with a worst clock slew of 48.8 ps at TT.

The regional cclk trunks are drawn in their M6 and M7 corridors, as listed
in the specification, section 5.7. At SS, late with the 5% derate, the ten
regional gates' clock pins lie 55.1 to 57.5 ps after the port, against
150 ps, and the lanes' cclk pins 271.6 to 280.7 ps after it, on the release
layout (55.0 to 57.2 ps and 271.4 to 280.5 ps on main's). The two clock
pins of a lane (cclk and cclk_aon) arrive within 3.4 ps of each other at SS
and 2.7 ps at FF on the release layout (3.9 and 2.9 ps on main's).

5 Resets
========

Each clock domain has its own asynchronous, active-low reset, synchronized
inside the block by two flops on a free-running clock of that domain. The
synchronizers pass both edges of the reset, so the domain's clock must run
while its reset is asserted, and every reset must be held for at least four
cycles of its own clock. No port accepts a transfer while the logic behind it
is in reset. A reset of one domain alone has the effects below, which the
interface document specifies in full in section 12.

==============  ==============  ===========================================================
reset           synchronized    effect
                on
==============  ==============  ===========================================================
cclk_rst_n      cclk, at the    Every cclk register, the lanes' included, is reset and every
                top and in      regional gate is held open. Open clusters, events and
                each lane       replies are lost, every link FIFO and the output FIFO are
                                emptied, and cmd_ready is low. A packet partly sent on
                                out_* is completed with zero payload and an abort trailer.
lclkN_rst_n     lclkN, in       Link FIFO N is emptied and drops words until both sides are
                lane N          released. The next word taken carries a loss mark. Other
                                lanes are not affected.
txclk_rst_n     txclk           out_valid is low and the output FIFO is emptied. Reading
                                rewinds to the first packet not completely sent, so no
                                packet is lost and the first word after the reset is a
                                header.
==============  ==============  ===========================================================

A link word offered while lclkN_rst_n is low, or in the first two lclk cycles
after it rises, is dropped. A word offered 24 or more lclk cycles after
lclkN_rst_n rises, with cclk running and out of reset, is taken if the FIFO
has room. After a cclk reset alone the same holds from 24 lclk cycles plus
40 cclk cycles after cclk_rst_n rises. The resets may overlap at power-up,
because a cclk reset clears the loss marks that are pending when it is
asserted.

In shift mode scan_mode bypasses the synchronizers, and the resets must be
held steady while the chains shift.

6 Scan
======

The block has 36 chains, from scan_in[i] to scan_out[i]. Each lane N owns
chains 4N to 4N+3, and the top owns chains 32 to 35. A chain never leaves its
clock domain. A synchronizer's first stage is always followed in its chain
by its own second stage, and never ends a chain. The chains are listed
below with their lengths on the release layout.

===============  =====  ============  ===========  ==============================
chains           owner  clock, func   flops        source
===============  =====  ============  ===========  ==============================
4N, 4N+1, 4N+2   lane   cclk          1,972 each   specification, section 8.7
4N+3             lane   lclkN         629          specification, section 8.7
32, 33, 34       top    cclk          1,222 each   scan stitch of the release
                                                   layout (runs/top_eco_6.rst)
35               top    txclk         156          as above
===============  =====  ============  ===========  ==============================

The chains are stitched by location after global placement, and their
lengths change with each build. The scan shift check (make check-scan) traces
every chain of a netlist and reports its length and whether it inverts, and
make signoff runs it on the final netlists of both levels
(check-scan-full). On
the final top, with the lane netlists in place, it finds 56,182 of 56,182
flops on the chains.

Every scan flop is an SDFHx1, which in ASAP7 has only an inverted output
(QN). The data therefore inverts at every flop. A chain with an odd number of flops
returns the complement of the pattern shifted in. On the release layout that
is chain 4N+3 of every lane, which the shift check reports as inverting.

Shift mode is driven as follows:

* scan_mode and scan_en are held at 1, and the resets and functional inputs
  are held steady.
* sclk is pulsed at up to 100 MHz, and every flop shifts on its rising
  edge.
* The tester may take up to 3,000 ps after the reference edge to drive
  scan_in, and needs scan_out 3,000 ps before the next one. The reference is
  the mean sclk arrival (491.7 ps at SS, section 4.2).

7 Power grid and IR drop
========================

The block has one supply, VDD and VSS. Its supply pins are the top's M9
straps, 1.6 um wide at a pitch of 8.0 um for each net, with VDD and VSS
straps 4 um apart. The grid steps down through M8, M7 and M6, and the M6
straps cross the lanes' M5 straps, which are the lanes' own supply pins
(0.12 um at 5.4 um, over M3 straps and the M1 and M2 rails).

The IR analysis feeds each rail from bumps on a 50 um grid, VDD at
(25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the die
origin, with pads of 16 um, and the chip's bump map over the block must
follow that pattern. Each pad covers two M9 straps of its own net. The
analysis feeds each bump at three points (the pad's centre and 6 um either
side) on every M9 strap of its net under the pad, and takes the bumps as
ideal sources. The chip's drop ahead of the bumps comes on top of the figures
below.

The static drop limit of 3% of the 0.63 V supply at SS is shared between the
levels, because their drops add. The lane keeps 1% (6.3 mV) and the top 2%
(12.6 mV). The measured drops are listed below.

=====  =================================  =========================  =====
level  run                                static drop                limit
=====  =================================  =========================  =====
top    runs/top_eco_6.rst, release        VDD 1.63% (10.3 mV),       2%
       layout                             VSS 1.37% (8.6 mV)
lane   runs/hca_lane_route_5.rst,         0.28% (1.77 mV)            1%
       157.25 x 104.76 um
=====  =================================  =========================  =====

Added, the worst figures of the two levels give about 1.9% against 3%. That
sum is an estimate, because the two analyses are made apart. Both count the SRAM
macros at the powers of section 8.

8 SRAM power and models
=======================

The specification counts the SRAM macros at the fixed powers below, and the
IR analysis of each level uses them.

==================  ===============  ========  ==========  ========
macro               use              in block  per macro   total
==================  ===============  ========  ==========  ========
fakeram_256x64      row labels       16        3 mW        48 mW
fakeregfile_128x64  cluster table    8         2 mW        16 mW
fakeram_256x128     packet buffer    4         5 mW        20 mW
==================  ===============  ========  ==========  ========

The fakeram macros are the kit's placeholders. Each has a single typical
Liberty view, an abstract LEF and a behavioural model, but no layout. Every
figure that rests on them is an estimate:

* Macro timing at SS and FF uses the typical view with a 10% derate instead
  of 5%.
* Power from their Liberty is typical only. The lane's sign-off reports
  21.05 mW at SS on the workload (runs/hca_lane_route_5.rst), and the top's
  reports 203.7 mW for the block on its workload on the release layout
  (runs/signoff.csv). Both are estimates.
* The IR figures of section 7 rest on the counted powers above, not on a
  model of the macros.
* The GDS holds the 28 macros as empty cells, which real memories must
  replace.

9 Hand-off views
================

make handoff writes the views of both levels from their final layouts into
each level's handoff folder (build/hca_lane/handoff and
build/crevasse_hca/handoff; TOP_BUILD and TOP_HANDOFF name others). The top's
netlist holds the lanes and the banks as cells. The views are listed below.

========  ==========================================================  =============================
view      lane (build/hca_lane/handoff)                               top (TOP_BUILD/handoff)
========  ==========================================================  =============================
GDS       hca_lane.gds                                                crevasse_hca.gds, lanes merged
LEF       hca_lane.lef                                                crevasse_hca.lef
Liberty   hca_lane_slow.lib, hca_lane_typical.lib, hca_lane_fast.lib  crevasse_hca_slow.lib,
                                                                      crevasse_hca_typical.lib,
                                                                      crevasse_hca_fast.lib
netlist   hca_lane.v                                                  crevasse_hca.v
SPEF      hca_lane_slow.spef, hca_lane_typical.spef,                  crevasse_hca_slow.spef,
          hca_lane_fast.spef                                          crevasse_hca_typical.spef,
                                                                      crevasse_hca_fast.spef
SDC       hca_lane.func.sdc, hca_lane.shift.sdc                       crevasse_hca.func.sdc,
                                                                      crevasse_hca.shift.sdc
========  ==========================================================  =============================

Each Liberty view is written by write_timing_model in a session of its own
corner, on the extracted wires, from the function-mode constraints without
their driving cells, and the lane's without the window of its cclk_aon
clock. write_timing_model sets the constraints' derates aside, so the views
carry no OCV, and a user derates their arcs like other cells (the top's own
constraints derate the lanes by 5%). ASAP7 has one set of extraction rules,
so the three SPEF files of a level hold one extraction. The hand-off SDC
files are the committed constraints with each clock's reference register,
found on the final layout at SS, written in place of at_mean_arrival, so a
chip-level tool can read them without the sign-off command's SDC library.

The Liberty views of both levels are also committed in views/, as the
release layout gave them. make views copies them in from a build whose
figures are meant to change. The [[rebuilt]] entries of both sign-off
configurations hold every fresh build's views to the committed ones, and
make signoff runs make handoff before the top's sign-off so that the top's
views exist when it is judged.

10 Open items
=============

The block is not signed off. The misses that stand in signoff/pending are
summarized below. The lane is signed off on its rebuilt layout (SIGNOFF
PASS with 29 checks, and with 30 under --release), and main's lane with its
trees sized on the routed wires as well (30 checks, and 30 under
--release, runs/make_signoff_2.rst). The top's figures come
from the sign-off of slack, electrical and clocks on the final database of
the release layout and from the own checks on its sign-off output
(runs/top_eco_6.rst). Setup (+2.4 ps at SS), hold (+2.5 ps worst, shift mode
included) and data slew (under 320 ps) pass there, and their items are
closed.

===========================  ==================================  ======================================
item                         figure                              state
===========================  ==================================  ======================================
lane tree skew               29.5 ps between late arrivals of    closed on main's lane (16.7 ps,
                             the cclk tree against 20 ps         runs/hca_lane_route_7.rst, review D3)
cclk insertion               release layout: 653.8 ps late with  closed on main's layout (553.0 ps,
                             OCV against 595 ps                  runs/make_signoff_2.rst): the 16 late
                             (u_event/u_flags/report_tag[37])    registers of the packet buffer's tree
                                                                 take their clock from its root net
cclk skew                    188.6 ps across the block on        the packet buffer's registers spread
                             main's layout (290.9 ps on the      from 409.0 to 533.9 ps below one
                             release layout) against 100 ps;     trunk end and u_region/buffer_enable
                             inside the lanes 71.7 to 74.9 ps    lies at 553.0 ps, against early
                             on main's layout (117.3 to 120.3    arrivals from about 355 ps (review
                             ps on the release layout) against   D1, D2); the lanes' part is closed on
                             80 ps                               main's layout (review D3)
lvs wells                    1,536 n-wells of the lanes          tool: the check traces the lanes only
                             reported untied                     to their pins; scripts/well_taps.py
                                                                 finds all 3,841 n-well regions of the
                                                                 merged GDS tied
flat timing                  release layout: func SS setup -6.9  The setup path runs through the
                             ps (u_lane7/u_regs/cfg_rdata[27]    lane's pin, which sign-off times with
                             to u_cmd/read_data[27]), func hold  the lane's view and passes. The flat
                             -20.3 ps at FF and -7.4 ps at SS    design refers the command budget to
                             on ten command input paths; main's  the mean over every cclk register,
                             layout: setup -12.4 ps, hold -11.6  the lanes' included, while sign-off
                             ps at FF (runs/make_signoff_2.rst)  and the flow refer it to the top's
                                                                 own (section 4.2), and sign-off
                                                                 passes function hold. On main's
                                                                 layout the setup path's lane port
                                                                 buffer stands 43 um from its pin,
                                                                 whose wire delay the lane's view
                                                                 leaves out (14.3 ps).
===========================  ==================================  ======================================

Flat timing passes in function mode at FF for setup (+218.6 ps; +202.2 ps
on main's layout) and in shift mode at SS and FF (hold +25.2 and +7.4 ps;
+30.1 and +7.2 ps on main's layout).

The release run of the top (signoff run --release) passed every other
check, drc included: the deck ran on the 400 windows of the die's 1,998
that the check draws, and its 365,371 markers lie in 18 rules that stock
blocks break too. The scan shift simulation shifts all 36 chains of the
release layout with the lane's netlist in each lane.
