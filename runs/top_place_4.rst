.. ==========================================================================
.. top_place_4.rst  crevasse_hca placement on the lane's placed views
.. ==========================================================================

Top placement 4
===============

This run rebuilt the top from synthesis on views written from the lane's
placed database, in which the lane's last scan chain is on lclk. The lane's
outline is now 163.73 x 109.08 um, so the die shrank to 758.59 x 272.16 um
and the lane trunks to 613 um. The function SDC times each scan port on its
chain's clock, and the lclk multiplexers are found by walking back from each
lane's lclk pin, since the timer's fan-in stops at a pin that the lane's view
declares a clock.

::

    [INFO FLW-0201] die 758.592 x 272.160 um for a lane of 163.728 x 109.080 um
    [INFO FLW-0114] scan chain 0: 1203 flops of cclk, scan_in[32] to scan_out[32]
    [INFO FLW-0114] scan chain 3: 156 flops of txclk, scan_in[35] to scan_out[35]
    setup wns        -122.8 ps (slow, 5% derates, planned latency)
    setup tns        -537.7 ps
    hold wns fast      10.2 ps (planned latency)

The worst endpoints by unit are listed below, from reports/summary.txt.

=========  ================================  ===========================================
slack      path                              cause
=========  ================================  ===========================================
-122.8 ps  u_lane7 to u_region               region_req: 368 ps in the lane's view past
                                             its pin, four repeaters over about 630 um,
                                             then the enables' OR tree
-22.4 ps   u_lane3 to u_region               the same, from lane 3
-13.4 ps   u_cclk_reset to u_cmd through     reply handshake: the command unit at the
           u_event/u_builder                 west end waits on logic in the packet
                                             builder at the east end
=========  ================================  ===========================================

Placement figures are listed below. Utilization counts cells, taps and
macros over the core; cell density counts cells over the core outside the
macros.

=============================  ===================
figure                         value
=============================  ===================
synthesized cells              27,608 (3,248 um2)
placed cells (taps aside)      29,306
scan flops                     3,763 in 4 chains
cell area (taps included)      4,181.3 um2
utilization                    74.8%
cell density                   7.5%
channels                       10.368 um, all six
weighted congestion (gpl)      1.2122
=============================  ===================

The early check on this database passed every item it judges.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 20 s
    PASS  constrained  19 of 19 items passed, 106 s
    PASS  exceptions   3 of 3 items passed, 106 s
    PASS  sdc          29 of 29 items passed, 106 s
    SIGNOFF PARTIAL crevasse_hca (not signed off): 5 passed

Open. The region_req misses stay with the lane and the plan (top_place_3).
The reply handshake between the command unit and the packet builder crosses
the spine twice in one cycle and goes to the top's RTL. The placer's
congestion estimate rose from 1.11 to 1.21 with the smaller spine, and no
global route was run to check it. Hold at the fast corner rests on the
planned latency, not on a tree.
