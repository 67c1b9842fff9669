.. ==========================================================================
.. top_eco_4.rst  the rebuilt top's ECO: routing and the shift-mode buffers
.. ==========================================================================

===========================================================
The rebuilt top's ECO: full routes and shift-mode hold buffers
===========================================================

The build is the top of runs/top_build_3.rst (build/crevasse_hca,
NUM_CORES=8, lanes of runs/hca_lane_route_5.rst).

1. Detailed routing stopped twice with DRT-1231
===============================================

The function-mode session (flow/top/eco.tcl, commit 2c4e09f) routed the
shift-mode and function-mode changes, about 2,000 new or resized cells,
incrementally on the routed database. Its first two passes took 22 and
20 minutes, where the first full route of the die took 41 minutes in all,
and its third pass stopped::

    [INFO DRT-0199]   Number of violations = 6206.
    [INFO DRT-0199]   Number of violations = 335.
    [ERROR DRT-1231] Pin u_event/u_builder/first_record\[48\]$_DFFE_PP_/SI does not have access point

The retry of commit 2c4e09f took the wires of that cell's four nets and
routed again. Its third pass stopped the same way, on another scan flop
that the ECO had not moved::

    [INFO DRT-0199]   Number of violations = 6537.
    [INFO DRT-0199]   Number of violations = 656.
    [ERROR DRT-1231] Pin u_event/u_fifo/storage\[5\]\[102\]$_DFFE_PP_/SE does not have access point

Both cells are SDFHx1 flops whose pins had guides and wires; the cells
beside them were untouched by the ECO. The route was stopped by the end
of the session after its third start.

Fix (flow/top/eco_common.tcl, eco_clear_wires): the ECO sessions take
the wires of every net but the 79 nets of the 20 drawn trunks, which keep
their corridor wires, and route the die afresh from the guides. Every net
with wires had a guide (36,830 of 36,832 nets; the check stops the
session on a net without one).

Result: the function-mode session from 5_3_eco_shift.odb (started 18:35)
routed 34,021 nets in 64 minutes to 0 violations (10,648, 1,123, 527, 14,
8, 8, 0 over its passes)::

    [INFO FLW-0398] 34021 nets lose their wires for a full route, 79 trunk nets keep theirs
    [INFO DRT-0199]   Number of violations = 0.

2. Function-mode setup after the route
======================================

=========================  ==========  ============  ==========  ==========
eco.tcl timing line        setup SS    TNS SS        hold FF     hold SS
=========================  ==========  ============  ==========  ==========
trunk stage's wires        -71.6 ps    -3.18 ns      -79.9 ps    -101.7 ps
after setup repair         +0.1 ps     0.0 ns        -79.9 ps    -101.7 ps
after hold repair          +0.1 ps     0.0 ns        -35.5 ps    -10.4 ps
routed and extracted       -222.2 ps   -4.46 ns      -53.7 ps    +13.8 ps
=========================  ==========  ============  ==========  ==========

The hold repair stopped within its margin (RSZ-0064) after 7 buffers.
The worst setup paths after the route start at the command inputs::

    cmd_data[25] -> hold15409 -> hold15400 -> hold15410 -> input19
      -> u_cmd/hold15411 -> u_cmd/hold15401 -> u_cmd/_2402_ -> hold15402
      -> u_cmd/write_data[25]$_DFFE_PP_/D                      -222.2 ps

Diagnosis. The hold buffers on these paths came from the shift-mode
session (eco_shift.tcl): they are in 5_3_eco_shift.odb and not in
5_2_trunks.odb, where the same path had 166.1 ps of setup at SS to
u_cmd/unit[1] with only input19 on it. In shift mode the input ports are
referenced to u_merge/u_root/out_done[7] (261.0 ps at FF, east always-on
tree) and the command registers are clocked at 331.9 ps (west always-on
tree), so a command input needs about 90 ps of delay at FF. The shift
session repaired hold with no parasitics on the nets it made (EST-0027),
so each BUFx2 counted about 15 ps; the legalizer placed them about 19 um
apart, and routed they give 17 to 29 ps at FF and 40 to 100 ps at SS.
After the route the same path has +95.8 ps of shift hold at FF, about 70
ps more than its margin, and the function mode, which never saw these
buffers' wires, pays for it in setup.

The routed database's shift-mode hold is -78.1 ps at FF and -61.3 ps at
SS, on the serializer's out_data registers (202 endpoints under 15 ps),
since the shift session judged the split clock leaves and its buffers
without wires too.

3. Repairs on the routed database
=================================

* eco_route.tcl repairs function-mode setup by sizing and threshold swaps
  on the routed wires. From the same database it took setup at SS from
  -222.2 ps to -21.4 ps (TNS -75.1 ps; 379 instances resized, 277 of them
  to a faster threshold flavor) before its hold repair, which found 1,863
  endpoints under its 15 ps margin at FF. The session routes the die
  afresh as well.
* A new stage repairs shift-mode hold on the routed database that
  eco_route.tcl leaves (flow/top/eco_func_slack.tcl and
  eco_shift_hold.tcl, 5_5_eco_shift.odb). The first session writes the
  function-mode setup slack of each endpoint below 200 ps; the second
  leaves alone each endpoint whose setup cannot pay 2.5 times its hold
  shortfall plus 15 ps, repairs the rest with a 15 ps margin and routes
  the die afresh. Tried on 5_3_eco.odb before the repair, the first
  session found 2,670 of 12,794 timed endpoints below 200 ps, and the
  second 202 endpoints short in shift mode, none of them among those.
