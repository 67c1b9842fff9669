.. ==========================================================================
.. release_make_signoff_1.rst  make signoff from a clean checkout (1.0)
.. ==========================================================================

=====================================================
Release 1.0: one ``make signoff`` from a clean clone
=====================================================

Commit 471bca3 (the release flow of runs/top_eco_6.rst; its only change
over the release commit 9a91193 is the ``signoff`` target of the Makefile,
which runs the lane's sign-off beside the top's flow and the own checks at
four jobs) was cloned into an empty folder with build/ a link to an empty
folder, and ``make signoff SIGNOFF_THREADS=8`` was started there at 01:33
with nothing else of the project on the machine. Other runs of this session
(runs/top_eco_7.rst) shared the machine from about 02:16.

1. Time line
============

==========================================  =====
step                                        ended
==========================================  =====
lane, synthesis to GDS and hand-off views   02:18
lane sign-off (beside the top's flow)       02:38
top, synthesis to placement                 01:58
top, clock tree                             02:00
top, routing, trunks and ECO stages to 5_4  03:42
top, eco_fix                                04:23
top, GDS                                    04:28
hand-off views of both levels               04:33
top sign-off (-j 8, drc 3,042 s)            05:25
own checks (make -j4 -k checks)             06:02
==========================================  =====

The build to the top's GDS took 2 h 55 min, and the whole target 4 h 29
min (``real 268m48.595s``). The own checks' failures (clock latency, flat
function timing, lane tree) are listed below and left make's exit status
at 0, as the target intends, since each level's misses are read from its
outputs.

2. Verdicts
===========

::

    SIGNOFF PASS hca_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF OPEN crevasse_hca (not signed off): 29 passed; open: lvs; not applicable: lock, frozen, antenna, faults

The top's lvs is open on its wells item alone, the 'tool:' row of
signoff/pending; a run without ``--release`` reports that row as open,
where the release run of runs/top_eco_6.rst reported it as a failure. The
lock check had no locked copy to compare with in a clone outside the
project's own folder, so it reported itself not applicable; the release
run had passed it. The lane's rebuilt check passed here (3 of 3), since
``make signoff`` builds the lane's hand-off views before the lane's run.

3. Comparison with the release figures
======================================

Every figure of both levels' report.json equals the release run's
(build/signoff/crevasse_hca and build/signoff/hca_lane of
runs/top_eco_6.rst), 96 figures at the top and 92 at the lane, except the
RTL simulation's run time (3.608 against 3.579 s at the top, 2.902 against
3.454 s at the lane). The final DEF and netlist of both levels are the same
files byte for byte, and the top's SPEF after eco_fix differs only in its
header. The committed Liberty views were matched by the rebuilt check at
both levels (3 of 3 each).

The own checks gave the README's figures:

=====================================  =====================================
check                                  result
=====================================  =====================================
cclk insertion                         653.8 ps, FAIL (limit 595 ps)
cclk skew, block / lanes               290.9 ps / 117.3 to 120.3 ps, FAIL
gate arrival                           55.1 to 57.5 ps, PASS
txclk, lclk                            157.2 ps, skew 18.3 ps; 191.9 to 192.8 ps, skew 28.0 ps, PASS
flat func SS                           setup -6.9 ps, hold -7.4 ps, FAIL
flat func FF                           setup +218.6 ps, hold -20.3 ps, FAIL
flat shift SS / FF                     hold +25.2 / +7.4 ps, PASS
lane tree                              cclk skew 29.5 ps, FAIL (limit 20 ps)
gated share                            98.08%, PASS
SLVT share                             0.49% placed, PASS
lane utilization, channels             50.33% placed, 10.368 um, PASS
well taps                              3,841 regions, none untied, PASS
four-state, proofs, clusterer equiv.   PASS
idle power                             10.87% (11.67 of 107.31 mW), PASS
=====================================  =====================================

4. Differences fixed
====================

No figure of the README's table differed. The README now names this run
for the release layout's figures, and says that a run without
``--release`` reports the wells row as open.
