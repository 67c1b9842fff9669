.. ==========================================================================
.. top_place_5.rst  crevasse_hca placement, region_req and reply hop
.. ==========================================================================

Top placement 5
===============

This run rebuilt the top from synthesis on views written from the lane's
placed database with 16 mask entries and registered close_tag and done_tag.
The lane outline stayed at 163.73 x 109.08 um, so the die (758.59 x
272.16 um), the channels and the bump sources are those of run 4. Four
changes went in, listed below with the cause that each answers.

Cause 1. The lane's view carries the lane's own 5% derates inside every
arc, and the top's SDC derated the lane as a cell once more. The arc from
cclk_aon to region_req read 688.1 ps at the top, 5% above the view's own
655.3 ps at that load. The 220 ps of planned lane insertion is counted once: the top sets
320 ps at the lane's clock pins and the view adds 220 ps, so the lane's
flops stand at 540 ps like the top's. Fix: the top no longer derates the
lanes (a derate of 1.0 on the hca_lane cell, with its reason in the SDC and
under depth_derates in the sign-off configuration).

Cause 2. The region control's gates sat 80 to 90 um east of the enable
registers, past the east edge of the command unit's region, because the
placer pulled them toward the lanes' region_req pins. Every enable crossed
that distance twice, and the last gate drove it through a buffer. Fix: the
region control's logic is held in a 4 um strip beside the gate cluster,
and the requests of lanes 2, 3, 6 and 7 are kept apart in synthesis, so
that they meet the merge and buffer enables in the final gate.

Cause 3. Timing repair removed repeaters from the long spine nets and left
segments of 200 um or more, with slews of 310 to 345 ps. Fix: repair_design
puts a repeater at least every 150 um, and repair_timing keeps them.

Cause 4. The reply handshake between the command unit and the packet
builder crossed the spine twice in one cycle (the synchronized reset into
the builder's ready, and that ready back into the command unit's queue).
Fix: a one-entry hop register on the packet buffer's clock at the top
level. Its ready is the register's own empty flag, and the command unit
counts a reply in it against the queue's four places, so cmd_ready follows
the same rule as before.

::

    [INFO FLW-0201] die 758.592 x 272.160 um for a lane of 163.728 x 109.080 um
    setup wns         -40.2 ps (slow, 5% derates, planned latency)
    setup tns         -75.7 ps
    hold wns fast      10.2 ps (planned latency)

The worst region_req path, from lane 3 to the buffer enable, is shown below
in part.

::

     320.0  320.0   clock network delay (ideal)
     649.3  969.3 v u_lane3/region_req (hca_lane)
      28.3 1004.6 v u_region/place10314/Y (BUFx12f_ASAP7_75t_SL)
      ... four more BUFx12f_ASAP7_75t_SL, about 115 um apart
      30.0 1313.2 v u_region/_57_/A (OR4x1_ASAP7_75t_SL)
      56.6 1369.9 v u_region/_57_/Y (OR4x1_ASAP7_75t_SL)
      52.7 1422.6 v u_region/_60_/Y (OR5x1_ASAP7_75t_SL)
     -40.2   slack (VIOLATED)

The path is made up as follows at SS with OCV.

===========================================  ========  ======================
segment                                      delay     note
===========================================  ========  ======================
top clock to the lane's cclk_aon pin         320 ps    planned latency
lane tree to the synchronizer                220 ps    planned latency
synchronizer to the region_req pin           429 ps    Gray compare, AND5,
                                                       AND4, OR5, BUFx2
spine wire, 588 um, five repeaters           344 ps    0.59 ps/um
far-lane OR4 and final OR5                   109 ps
setup and uncertainty                        50 ps
===========================================  ========  ======================

The lane's own part meets its 400 ps output budget, with 37 ps to spare.
The top's part is 453 ps against the same 400 ps, because the wire is 588 um
long where the budget assumed 450 to 500 um. The region_req pin stands
60.9 um from the west end of the lane's spine edge, which lies free.

The reply hop now has 101.2 ps of slack into the hop register, 12.6 ps from
the hop register into the builder and 39.4 ps back into the command unit's
queue. The builder's own cursor path reads -4.5 ps.

The placement was run four times on the same netlist, each step answering
what the one before showed. The figures before and after are listed below.

=============================  ===========  ===========  ===========  ===========  ===========
figure                         run 4        run 5a       run 5b       run 5c       run 5
=============================  ===========  ===========  ===========  ===========  ===========
setup WNS (slow)               -122.8 ps    -56.5 ps     -95.0 ps     -78.0 ps     -40.2 ps
setup TNS (slow)               -537.7 ps    -86.2 ps     -215.2 ps    -112.9 ps    -75.7 ps
hold WNS (fast)                10.2 ps      10.1 ps      10.2 ps      10.2 ps      10.2 ps
cells (taps aside)             29,306       29,197       29,191       30,021       30,023
cell area (taps included)      4,181.3 um2  4,190.1 um2  4,190.2 um2  4,331.7 um2  4,332.6 um2
utilization (core)             74.8%        74.8%        74.8%        74.9%        74.9%
channels                       10.368 um    10.368 um    10.368 um    10.368 um    10.368 um
=============================  ===========  ===========  ===========  ===========  ===========

Run 5a has the new views, the lane derate, the reply hop and the far
requests kept apart (region_req of lane 3 at -54.4 ps, the reply handshake
at +41.7 ps). Run 5b put the region control's logic into the command unit's
region instead of a strip of its own, and failed. The placer left the gates
at the region's east end, 75 um from the registers, and lane 7's request
lost a repeater (-95.0 ps). Run 5c has the strip and the 150 um repeater
rule, and showed the event path's busy flag (an OR of 256 truncation flags
at the east end) at -78.0 ps over a 217 ps segment from which timing repair
had taken the repeaters. Run 5 keeps them.

The early check on the new netlist passed every item it judges (lock,
exceptions, constrained and sdc). The command unit and region control unit
benches and all twelve runs of the top bench pass on the changed RTL.

Open. The region_req of lanes 3 and 7 still misses by 18 to 40 ps. Moving
the lane's region_req pin to the west end of its spine edge would save about
60 um of wire, and giving lanes 3 and 7 their own inputs on the final gate
would save one OR level, about 50 ps, but neither was run. The event path's
busy flag, an OR of 256 truncation flags, reached -78.0 ps in run 5c before
the repeater fix and still reads -17.4 ps in run 5, on the same buffer
enable, behind lane 3's request. Its remedy lies in the event path, where
a pending flag formed a cycle earlier would have to be shown to keep the
buffer's clock running for every flag. Timing rests on the planned
latency and on wire estimates from placement, and no global route was run.
The scan_en and scan_mode nets are still unbuffered (max slew report), as
in run 4.
