.. ==========================================================================
.. hca_lane_place_2.rst  lane rebuilt with 16 mask entries
.. ==========================================================================

======================================
hca_lane placement 2: 16 mask entries
======================================

The lane was rebuilt from synthesis after three RTL changes: MASK_ENTRIES
is 16, the clusterer is final, and close_tag is taken into a register at the
pins (close_tag_q on cclk_aon) while done_tag leaves from a cclk_aon
register. The stale databases were removed first and ``make lane-place``
ran every stage on 4 threads. Synthesis took 2 min 43 s::

    47312  7.4E+03 hca_lane
    Chip area for top module '\hca_lane': 7398.128600

    [INFO FLW-0102] scan swap: 6545 flops to SDFHx1, 477.1 um2 added
    [INFO FLW-0121] scan netlist cells 6224.1 um2, macros 1685.4 um2, core 17125.7 um2
    [INFO FLW-0122] core 162.864 x 106.920 um, die 163.728 x 109.080 um

The outline follows from the plan's rule (scan netlist plus 16%, with the
memories, at 52%) and is about 3% narrower and shorter than the first. Its
core of 17,413 um2 is still 1.71 times the planned 10,200 um2, and four lanes with
10 um channels need 684.9 um of die width against the planned 600 um.

Global placement passed its new entry checks, removed 4,337 synthesis
buffers and added 73 input and 116 output port buffers. The stitcher built
chains of 1,972, 1,972, 1,972 (cclk) and 629 (lclk) flops.

Scan enable left unbuffered
---------------------------

The first repair reached -27.3 ps, but its electrical report listed every
SE pin::

    u_clusterer/cluster_id_older[3]$_DFF_P_/SE  320.00 37533.28 -37213.28 (VIOLATED)
    scan_en                               320.00 33093.68 -32773.68 (VIOLATED)

The function SDC holds scan_en at 0, and repair_design skips a constant
net, so the 6,545 SE pins stayed on the port (the first placement had the
same 6,832 violations). The detailed placement stage now reads the SDC with
scan enable free. repair_design then inserted 324 buffers (1.3% of the
area) and the electrical report is empty.

Supply pins of new cells
------------------------

The first placement's database had 5,974 unconnected supply pins, those of
the port buffers and of every cell that repair had added. global_connect
now follows the buffering in global placement and the repair in detailed
placement, and global placement stops on any open supply pin.

Results
-------

The figures at SS with 5% derates, 3% setup uncertainty, ideal clocks and
placement parasitics are compared below with the first placement.

=====================================  ================  ================  ================
figure                                 placement 1       placement 2,      placement 2
                                       (32 entries)      scan_en constant
=====================================  ================  ================  ================
cells synthesized (macros included)    51,280            47,312            47,312
flip-flops                             6,831             6,545             6,545
standard cell area, synthesized        6,177.0 um2       5,747.0 um2       5,747.0 um2
die                                    168.480 x         163.728 x         163.728 x
                                       112.320 um        109.080 um        109.080 um
cells placed (taps and macros aside)   49,343            46,489            46,816
cell area (taps included)              6,598.0 um2       6,216.7 um2       6,319.9 um2
utilization                            44.9%             45.4%             46.0%
SLVT share                             1.1%              2.2%              2.0%
setup WNS before repair                -186.8 ps         -357.9 ps         -357.9 ps
setup WNS                              -37.0 ps          -27.3 ps          -24.8 ps
setup TNS                              -15.6 ns          -1.19 ns          -0.93 ns
failing endpoints                      673               104               95
hold WNS at FF (ideal clocks)          -12.4 ps          -16.3 ps          -16.3 ps
max slew violations                    6,832             6,546             0
=====================================  ================  ================  ================

No failing endpoint starts at the close_tag pins any more (580 before). The
95 that remain are grouped below.

===================================================  =========  ========  ======  =========================
from, to                                             endpoints  worst     levels  unit
===================================================  =========  ========  ======  =========================
u_clusterer/u_entries used, u_clusterer/u_trunc      86         -24.8 ps  27      clusterer, tag scan and
reported                                                                          truncation reports
u_clusterer/u_trunc pending, pending                 3          -3.2 ps   21      truncation reports
close_tag_q, u_clusterer/u_occupancy row_a, row_b    2          -2.8 ps   17      occupancy bitmaps
u_clusterer s5_a_label, s5_b_label, s6_a_label,      4          -1.3 ps   19      window update
s6_b_label
===================================================  =========  ========  ======  =========================

The worst group is one combinational path through three units. The
cluster table's used bits make the table-full flag in u_entries, the flag
decides the lost-hit flags, u_trunc selects pending at scan_tag (a 128 to 1
select) to hold the tag scan, and the scan's advance goes back through the
128-way pass decode into reported. Repair cannot shorten it, because most
of its 27 levels are wide selects and decodes. It needs a register in the
clusterer's RTL, on the lost-hit flags or on the scan's advance. The groups
of the first placement inside the clusterer (s0_col to s2_occupied and
scan_tag to u_output member_of) no longer fail. The hold misses are the
data inputs of the east label memory, as expected before the tree and hold
repair.

check_floorplan passed 35 of 35 items on the placed database, and
``signoff run --early`` passed lock, placement, exceptions, constrained and
sdc (SIGNOFF PARTIAL).

Global placement entry checks
-----------------------------

Global placement now stops before it places anything on four faults. Each
was shown once on a scratch copy of the pin-placed database outside the
repository, run through ``make`` with LANE_BUILD on the copy and, for the
SDC faults, LANE_FUNC_SDC on a changed copy of the function SDC. Each run
ended with make's error in about 30 s.

=============================================  ==========================================================
fault                                          stage output
=============================================  ==========================================================
done_tag output delays removed                 ``[WARNING FLW-0147] Warning: There are 8 output ports
                                               missing set_output_delay.``
                                               ``[ERROR FLW-0142] check_setup reports 1 kinds of
                                               unclocked or untimed logic``
link input delays removed                      ``[ERROR FLW-0142] 1 unconstrained endpoints:
                                               {u_link_fifo/in_valid$_DFF_P_/D}``
clu_ready misspelt in the SDC                  ``[WARNING STA-0366] port 'clu_rdy' not found.``
                                               ``[ERROR FLW-0141] 1 names in hca_lane.func.sdc match
                                               nothing``
cluster table moved into the east label        ``[WARNING FLW-0143] u_clusterer/u_table/u_macro and
memory's halo                                  u_clusterer/u_labels/u_bank1/u_macro overlap with their
                                               halos``
VDD rule removed and one flop's VDD opened     ``[ERROR FLW-0145] 190 supply pins unconnected:
                                               output189/VDD ...``
=============================================  ==========================================================

check_setup does not count a set_max_delay from a port, so the two reset
synchronizers' first stages and the scan inputs, which are open until the
chains are stitched, are set aside from the unconstrained endpoints.

CI time
-------

The lane part of ``make ci-flow`` (the placed database, lane-early and
lane-check) was timed from an empty build folder on 4 threads. Its steps
are listed below. The results equalled those above.

===================================  ===========
step                                 time
===================================  ===========
synthesis                            2 min 20 s
floorplan to pin placement           1 min 42 s
global placement with its checks     4 min 36 s
scan stitching                       29 s
detailed placement and repair        7 min 11 s
lane-early (signoff --early)         1 min 59 s
lane-check (check_floorplan)         31 s
total                                18 min 48 s
===================================  ===========

The lane alone takes most of the 20 minutes that CI aims at, before the
top's synthesis and early check.

Not run: routing, the full sign-off run and the crossings check.
Equivalence of the netlist with the RTL was not checked.
