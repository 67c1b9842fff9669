.. ==========================================================================
.. hca_lane_place.rst  first floorplan and placement of the full lane
.. ==========================================================================

========================================
hca_lane placement of the first netlist
========================================

The LVT RVT netlist of hca_lane_synth_vt.rst was taken through the project's
stages (make lane-floorplan lane-place) on 4 threads. The floorplan sized
the core from the scan netlist::

    [INFO FLW-0102] scan swap: 6831 flops to SDFHx1, 498.0 um2 added
    [INFO FLW-0121] scan netlist cells 6674.9 um2, macros 1685.4 um2, core 18131.4 um2
    [INFO FLW-0122] core 167.616 x 110.160 um, die 168.480 x 112.320 um

The lane is 1.85 times the planned 124 x 83 um, and four of them on a row
with 10 um channels need 704 um of die width against the planned 600 um.

Global placement removed 4,920 synthesis buffers, added 73 input and 116
output port buffers, and ended at 45% utilization. The scan stitch found the
seventeen synchronizer pairs and built chains of 2,068, 2,068, 2,067 (cclk)
and 628 (lclk) flops.

Scan outputs timed across clocks
--------------------------------

The first repair started from a worst path that does not exist in function
mode::

    0* | ... | -204.745 | -8411.7 | -182086.4 | 1734 | scan_out[1]

scan_out[1] ended the lclk chain, and the function SDC gave every scan_out
an output delay on cclk, so the path from an lclk flop was timed as a cclk
capture. The stitcher now gives chains to the ports by clock name, so the
cclk chains take scan_in[0] to [2] and the lclk chain scan_in[3], and the
function SDC times each scan port on its own chain's clock. A false path on
the scan ports, tried in between, matched no path and was refused by the
early check.

Early check
-----------

The first ``signoff run --early`` on the placed database failed three
checks. The function mode held scan_mode and the shift mode both scan pins
by case analysis with no reason above them, scan ports had no delays in
function mode, and no [[timing.port]] entry gave budgets for the shift
mode's functional ports. Reasons, per-clock scan port delays and the
missing entries (scan_* in function mode, * in shift mode) were added. The
runs are compared below.

===========  ======================================  =============================
check        first run                               after the fixes
===========  ======================================  =============================
lock         PASS                                    PASS
placement    PASS (taps)                             PASS (taps)
exceptions   FAIL: 3 without reason, 2 match no      PASS, 3 of 3
             path
constrained  FAIL: scan ports without delays         PASS, 19 of 19
sdc          FAIL: shift budgets not in the toml     PASS, 22 of 22
verdict      SIGNOFF FAIL                            SIGNOFF PARTIAL
===========  ======================================  =============================

``signoff run --only lock,design`` gave PASS for both (2 of 2 and 14 of 14
items) and SIGNOFF PARTIAL.

Results
-------

Repair at SS (5% derates, 3% setup uncertainty, scan flops in) resized 753
cells (575 of them by Vt), inserted 25 buffers and cloned 31 gates::

    final | 0 | 753 | 25 | 31 | 61 | +0.2% | -32.715 | -5575.9 | -13583.5 | 621 | u_clusterer/u_occupancy/previous_row[469]

The report after legalization is shown below next to the state before
repair.

=====================================  ===============  ===============
figure                                 before repair    after repair
=====================================  ===============  ===============
setup WNS at SS                        -186.8 ps        -37.0 ps
setup TNS at SS                        -181.8 ns        -15.6 ns
failing endpoints                      1,732            673
hold WNS at FF (ideal clocks)                           -12.4 ps
cells placed (taps and macros aside)                    49,343
cell area (taps included)                               6,598.0 um2
utilization                                             44.9%
SLVT share                                              1.1%
=====================================  ===============  ===============

The worst slack is 4.1% of the period. Of the 673 failing endpoints, 580
start at the close_tag pins, which enter with a 400 ps budget and reach
the row bitmaps of u_clusterer/u_occupancy through 14 levels (-37.0 ps),
u_clusterer/u_trunc (-8.5 ps) and done_tag through the lane's output mux
(-30.9 ps). The rest are single-cycle paths inside the clusterer:
u_trunc pending to pending (77 endpoints, -22.3 ps, 18 levels), s0_col to
s2_occupied (9, -20.4 ps, 16 levels) and scan_tag to u_output member_of
(7, -19.8 ps, 19 levels). The hold misses are the cluster table's wdata_in
pins, as expected of the fakeram inputs before the tree and hold repair.

The stitcher first moved each scan_out port onto its chain's last flop,
which dropped the port buffer that global placement had put there. It now
moves the buffer's input instead, and a rerun of the stitch and the repair
gave the same figures. check_floorplan passed all 35 items on the placed
database. With link_data[5]
moved to the spine edge in a copy of the database it reported::

    FAIL  link pins on the link edge, all others on the spine edge {link_data[5] (spine)}
    check_floorplan: 34 passed, 1 failed

and exited with status 1.

Not run: clock tree, hold repair, global and detailed routing, the full
sign-off run and the crossings check. The RTL of hca_clusterer.v changed
after this netlist was synthesized, so these figures are for the earlier
RTL.
