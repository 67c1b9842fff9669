.. ==========================================================================
.. integration.rst  notes for chip integration
.. ==========================================================================

==========================
crevasse-hca integration
==========================

1 Views
=======

The block is delivered as the views below. Figures that rest on the kit's
fakeram Liberty, which has a single typical view, are estimates. At present
only the lane's views exist: ``make lane-gds lane-views`` builds its GDS and
writes its LEF, its Liberty for SS, TT and FF (one corner a session) and its
netlist to build/hca_lane/handoff. ``make top-gds`` builds the top's GDS
with the lanes merged in and its final database, DEF and netlist in
build/crevasse_hca (runs/top_signoff_1.rst), and the top's sign-off run
writes its extraction per corner. The top's abstract and Liberty views are
not yet written.

=====================  ============================================================
view                   content
=====================  ============================================================
GDS                    crevasse_hca with eight hca_lane instances
LEF                    crevasse_hca abstract, hca_lane abstract
Liberty                crevasse_hca and hca_lane timing views, SS and FF, written
                       one corner per session
netlist                crevasse_hca and hca_lane final netlists
SPEF                   extracted parasitics of both levels, per corner
SDC                    constraints/crevasse_hca.func.sdc, crevasse_hca.shift.sdc
=====================  ============================================================

2 Clocks
========

cclk enters at the west edge midpoint. The block's insertion delay from the
cclk port to every flop and SRAM is specified at 595 ps at most at SS with
OCV (about 679 ps on the first clock trees, runs/top_cts_1.rst), and the
port budgets of the command stream (0.45 ns in, 0.40 ns out) are referenced to
the mean cclk arrival at the port registers. The chip's clock tree must
therefore deliver cclk to the command router with the block's insertion delay,
within the chip's own skew budget. lclk0 to lclk7 and txclk are asynchronous
to cclk and to each other, and every crossing inside the block is
synchronized.

3 Resets
========

cclk_rst_n, lclk0_rst_n to lclk7_rst_n and txclk_rst_n are asynchronous and
active low. Each is synchronized inside the block on its own clock, which must
run while the reset is asserted. A reset of one domain alone is allowed at any
time, with the effects stated in the interface document, section 12.

4 Scan
======

scan_mode is static. In shift mode (scan_mode = 1, scan_en = 1) every clock
root selects sclk and every clock gate is open. The 36 chains run from
scan_in[i] to scan_out[i]. Chains 0 to 31 belong to the lanes, four each, in
lane order, and chains 32 to 35 to the top. A chain with an odd number of
flops inverts its data, because the scan flop has only an inverted output.
Each lane's chains 0 to 2 are on cclk and chain 3 on lclk.

5 Power
=======

The block has one supply, VDD and VSS. The top's straps on M8 and M9 are fed
from bumps on a 50 um pitch. The static drop limit of 3% per rail is shared as
1% inside the lanes and 2% in the top.
