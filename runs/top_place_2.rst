.. ==========================================================================
.. top_place_2.rst  crevasse_hca placement with the planned clock latency
.. ==========================================================================

Top placement 2
===============

The second placement repeated the first with the planned insertion as ideal
latency (flow/top/latency.tcl) and with lane views written from the lane's
placed database. Three groups of paths remained, all at SS with 5% derates.

::

    setup wns        -285.8 ps (slow, 5% derates, planned latency)
     -285.8  (top)     u_lane3   scan_in[13] -> u_lane3/scan_in[1]
     -100.2  u_lane7   u_region  u_lane7/region_req -> u_region/buffer_open$_SDFF_PN1_/D
      -94.5  (top)     u_cmd     cmd_valid -> u_cmd/command_id[5]$_DFFE_PP_/D
    hold wns fast     -73.4 ps (planned latency)
     u_lane0/scan_out[1] (lclk0) -> scan_out[1] (output port clocked by cclk)

Diagnosis.

1. Each lane's second scan chain belongs to its lclk, so the function-mode
   scan ports, referenced to cclk, formed unbounded crossings between cclk
   and an lclk, timed on whatever edges the two periods happen to align.
   Without a bound these failed both setup and hold.
2. The command unit was placed near the middle of the spine, pulled by the
   configuration buses of all eight lanes. cmd_valid then crossed about
   300 um of wire (two BUFx12f and BUFx16f stages of 95 and 166 ps) inside
   the 416 ps left by its 450 ps budget.
3. lane 7's region_req leaves its view 662 ps after its cclk_aon pin, 342 ps
   of it inside the lane, and then crosses about 650 um to the region
   control at the west end, against the 450 um of the plan.

Fixes. The function-mode SDC bounds every path between cclk and an lclk by
one cclk period with set_max_delay -ignore_clock_latency and no hold check,
as for the output FIFO's crossing, with its reason written above it.
global_place.tcl holds the command unit and the bunch counter in an
inclusive region at the west end of the spine, as the plan places them. The
region_req path has no fix in the floorplan, since the lane's outline sets
its length (see top_place_3).

===========================  ==============  =============
figure                       run 2           run 3
===========================  ==============  =============
setup WNS (slow)             -285.8 ps       top_place_3
setup TNS (slow)             -5,647.9 ps     top_place_3
hold WNS (fast)              -73.4 ps        top_place_3
cells (taps aside)           28,974          top_place_3
utilization (core)           75.2%           top_place_3
weighted congestion (gpl)    1.0815          top_place_3
===========================  ==============  =============
