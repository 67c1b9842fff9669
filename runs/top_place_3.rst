.. ==========================================================================
.. top_place_3.rst  crevasse_hca placement with the command unit region
.. ==========================================================================

Top placement 3
===============

The third placement held the command unit and the bunch counter at the west
end of the spine and bounded the scan ports' crossings. The command
interface now meets its budget, and what remains are the region requests of
the two lanes farthest from the root.

::

    setup wns        -119.0 ps (slow, 5% derates, planned latency)
    setup tns        -421.2 ps
    hold wns fast       7.8 ps (planned latency)
     -119.0  u_lane7  u_region  u_lane7/region_req -> u_region/buffer_open$_SDFF_PN1_/D
     -102.6  u_lane7  u_region  u_lane7/region_req -> u_region/merge_enable$_SDFF_PN1_/D
      -65.2  u_lane3  u_region  u_lane3/region_req -> u_region/lane_enable[3]$_SDFF_PN1_/D
      -19.0  u_cclk_reset  u_cmd  u_cclk_reset/rst_last_n$_DFF_P_/QN -> u_cmd/g_slot[2].shifted[34]$_DFFE_PP_/D

The worst path, from the setup report, is made of the lane's own arc, four
repeaters over about 650 um and the OR tree of the enables.

::

     320.0  320.0   clock network delay (ideal)
     676.4  996.4 v u_lane7/region_req (hca_lane)
      72.0 1068.4 v u_region/place11128/Y (BUFx6f_ASAP7_75t_SL)
      68.5 1136.9 v u_region/place11127/Y (BUFx12f_ASAP7_75t_SL)
      71.9 1208.8 v u_region/place11126/Y (BUFx12f_ASAP7_75t_SL)
      75.7 1284.5 v u_region/place11125/Y (BUFx12f_ASAP7_75t_SL)
      63.4 1347.9 v u_region/_57_/Y (OR4x1_ASAP7_75t_SL)
      37.6 1385.5 v u_region/_58_/Y (OR4x1_ASAP7_75t_SL)
      83.3 1468.8 v u_region/_61_/Y (OR5x2_ASAP7_75t_SL)
    -119.0   slack (VIOLATED)

Diagnosis. The plan gives region_req a full cycle over up to 450 um. The
lane's outline puts lanes 3 and 7 about 650 um from the region control, and
the lane's view spends 356 ps from its cclk_aon pin to region_req, beyond
the 220 ps of its own tree, against a few gates in the plan. Both causes
lie outside the top's floorplan, which already places the registers beside
the gates as the plan requires.

Not fixed here. The miss goes to the lane (a shorter region_req path and a
smaller outline, for which MASK_ENTRIES may go down to 16) and to the plan
(the region_req budget over 650 um).

===========================  ==============  ==============
figure                       run 2           run 3
===========================  ==============  ==============
setup WNS (slow)             -285.8 ps       -119.0 ps
setup TNS (slow)             -5,647.9 ps     -421.2 ps
hold WNS (fast)              -73.4 ps        7.8 ps
cells (taps aside)           28,974          29,403
utilization (core)           75.2%           75.2%
weighted congestion (gpl)    1.0815          1.1061
===========================  ==============  ==============

The lane views in this run came from a lane database whose last scan chain
was not yet on lclk. Routing congestion was not checked beyond the placer's
estimate.
