.. ==========================================================================
.. top_trunks_1.rst  regional trunks drawn on the routed top
.. ==========================================================================

==========================================
crevasse_hca trunks in their corridors, trial
==========================================

1. Cause
========

The top's cclk branches were balanced with chains of delay buffers, and the
trunks of the plan were reserved as M6 and M7 corridors at the floorplan but
lifted before routing, so the router laid them wherever it liked. On the
routed top of runs/top_signoff_1.rst the latest cclk sink was 831.3 ps late
with OCV against 595 ps, and the command registers' branch, all buffer
stages, left the lane branches by 63.3 ps at FF (port_skew). Three ways of
holding a trunk in its corridor were judged against the router's source and
on a copy of that database.

==============================  ===============================================
method                          result
==============================  ===============================================
clock layer range               the global router applies it only to nets with
(set_routing_layers -clock)     no register clock pin, and the lane's Liberty
                                gives cclk setup and hold arcs, so the net into
                                a lane counts as a leaf; its 0.57 um cells hold
                                no 0.32 um corridor and it makes no detours
whole nets drawn by odb         exact, but the via stacks down to M1 pins must
                                be drawn by hand
non-default rule only           a double width of 0.064 um is not legal on M6
                                and M7 (0.032, then 0.16 um and up)
==============================  ===============================================

2. Method
=========

flow/top/trunk_draw.tcl removes each branch's delay and repair cells, plans
every trunk by query and places BUFx12f repeaters in the channels. While the
router works, each corridor wire is an M6 or M7 obstruction and each of its
ends a 0.16 x 0.4 um terminal, so the router draws only the connections from
the cell and lane pins to the corridor ends. flow/top/trunk_wires.tcl then
writes each corridor wire as the net's first, fixed path on a 0.16 um rule
with 0.072 um spacing, joins the pins to their nets and routes again as a
check. flow/top/trunk_report.tcl extracts and tables every trunk, and stops
the flow if one leaves its corridor or is open.

3. Results
==========

The trial ran on a copy of the routed top of commit 1a2534f, at 8 threads:
58 minutes for the plan and the pin connections (49.8 of them in the
detailed router, which left 22 markers where its via landings stuck out of a
terminal), and 28 minutes for the corridor wires and the check route, which
found 0 violations in its first iteration. No trunk net is open, 96.5 to
99.5% of every trunk's wire is on M6 and M7, and every trunk's corridor
length lies within 1.2 um of its plan. The table lists the trunks at SS (late
arrival with the 5% derate) and FF (early arrival), in ps from the cclk port.

=======  ========  =========  =========  ======  ======  ========  =====
trunk    plan um   repeaters  gate pin   end SS  end FF  trunk SS  ps/um
=======  ========  =========  =========  ======  ======  ========  =====
lane0    614.4     3          68.6       302.9   173.7   234.3     0.381
lane1    614.5     3          68.9       294.8   168.7   225.9     0.368
lane2    614.5     3          69.7       296.5   169.4   226.7     0.369
lane3    614.4     3          70.0       302.4   173.0   232.4     0.378
lane4    614.5     3          72.1       302.4   174.3   230.3     0.375
lane5    612.3     3          72.1       297.5   170.6   225.4     0.368
lane6    614.5     3          72.0       301.5   174.0   229.5     0.373
lane7    610.5     3          71.9       296.2   169.2   224.3     0.367
merge    472.5     2          71.7       249.5   139.2   177.8     0.376
buffer   504.0     2          68.0       251.4   141.2   183.4     0.364
aon_top  614.4     2          66.7       249.1   150.6   182.4     0.297
=======  ========  =========  =========  ======  ======  ========  =====

Every lane trunk is within the budget of 75 ps to the gate and 265 ps along
the trunk at 0.45 ps/um or less, and the eight lane pins lie 8.1 ps apart at
SS and 5.6 ps at FF. The twins, driven by BUFx6f, reached each lane's
cclk_aon pin 20.6 to 31.8 ps before its cclk pin at SS and 11.5 to 18.3 ps
at FF. Swapping the eight twin drivers in the timer on the same wires gave
-9.6 to +2.4 ps at SS and -8.9 to -2.0 ps at FF with BUFx4, which the flow
now uses; that choice has not been routed in this trial. The merge and
buffer trunks run direct and end about 50 ps before the lane pins.

The report was seen to fail on three bad inputs: the database before
routing (19 of 19 trunks outside their corridors), one net's wire removed
(that trunk open) and the plan moved by 0.64 um (19 of 19).

4. Not done
===========

Setup and hold of the top were not timed with the drawn trunks in this
trial. The always-on branch of the top's registers east of the root
(aon_east) keeps its delay chain. Repeaters stand 170 to 185 um apart, at
the channels, rather than about 150 um.
