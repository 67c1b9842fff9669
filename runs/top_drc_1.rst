.. ==========================================================================
.. top_drc_1.rst  markers of the partial drc run and the lane pin metal
.. ==========================================================================

=====================================
crevasse_hca drc markers, causes found
=====================================

1. Markers of the partial run
=============================

The partial sign-off drc run on the layout of commit 5d12339 checked 64 of
the top's 426 windows and listed markers of ten rules that the lane's own
drc does not report. Each was traced in the window GDS and in the database.

=============  =====  ========================  ================
rule           count  within 0.1 um of a cut    left in a 3 um
                      line of its window        clip with context
=============  =====  ========================  ================
GCUT.AUX.1     172    172                       0
M4.W.5         50     50                        0
V1.M2.EN.2     19     19                        0
M2.A.1         18     18                        0
M3.A.1         4      4                         0
M3.W.1         4      4                         0
others         4      4                         0
=============  =====  ========================  ================

Every marker lies on the cut line of its 10 um window. The window keeps a
shape whole where it overlaps and drops what lies outside, so a DECAPx4's
outer gate cut or a wire's via partner just across the line goes missing
(window 0, GCUT.AUX.1 at 688.068, 131.333 um, beside the gate at 688.085 um).
With 3 x 3 um clips around all 271 markers, each at least 0.6 um from its
clip's edge, the same deck reports none of them. The lane's own windows hold
the same kinds on their cut lines (GCUT.AUX.1 79, M4.W.5 18 and others),
which its sign-off left out of its list. No flow change follows from them.

2. Lane pins without drawn metal
================================

The windows of that run stop at y = 156.1 um and never reach a lane edge.
At the lane edges a real fault was found. The lane's GDS carries each pin
only as M5.PIN (50/251), which the deck and the mask ignore, and the top's
and the lane's routers end their wires at their own access points inside
the pin. Of the 1,720 lane signal pins, 959 were joined by no drawn metal:
655 with a gap of 2 nm, which reads as M5.S.2, 280 of 45 to 48 nm and 24
of 162 to 176 nm. flow/top/final.tcl now draws each lane signal pin as an
M5 patch on its top net. On the routed top of commit 1a2534f that left no
gap, and M5.S.2 along one lane's pin edges went from 328 markers to 0 with
every other rule unchanged; the router's checker stayed clean, and a patch
made deliberately too wide gave it 5 violations.

3. Not done
===========

The top's drc has not run in full (426 windows, about 18 core-hours), so it
is not known whether the sign-off's windows that cross the lane edges report
more. Sign-off lvs was not run on the patched layout.
