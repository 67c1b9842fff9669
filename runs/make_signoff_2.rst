.. ==========================================================================
.. make_signoff_2.rst  both levels rebuilt by make signoff on the sized lane
.. ==========================================================================

=====================================================================
Both levels rebuilt from an empty build folder on the sized lane
=====================================================================

This record covers one build of both levels from an empty build folder on
commit 791fde6 (the lane's chain of runs/hca_lane_route_7.rst), their
sign-off, the own checks, and the checks and views that followed on
commit 338d016. The machine of the session that wrote
runs/hca_lane_route_7.rst had been replaced, so nothing of that session's
build was left, and the checkout was new; build/ was a link to an empty
folder under /var/cache.

1. Steps and time line
======================

``make lane-cts NUM_CORES=8`` was started first (17:35), and ``make
signoff`` (SIGNOFF_THREADS 8, its default) once the lane's tree was built
(17:51). make signoff then built the lane from its route stage on, and the
top from synthesis, side by side. Beside them ran the lane's --release
sign-off (section 2, 18:50 to 19:09), and after the top's GDS the full scan
shift check (section 4) and a few single-thread timing queries.

============================================  =====
step                                          ended
============================================  =====
lane, synthesis to the tree (make lane-cts)   17:45
lane, route stage                             18:04
lane, clock_balance, eco, eco_slew, final     18:26
lane, hand-off views                          18:27
lane sign-off (-j 6, beside the top)          18:39
top, synthesis to placement                   18:01
top, clock tree                               18:04
top, trunks and routing stages to 5_4_eco     19:11
top, eco_fix                                  19:31
top, eco_vt and GDS                           19:34
hand-off views of both levels                 19:37
top sign-off (-j 8, drc 1,928 s)              20:10
own checks (make -j4 -k checks)               20:33
============================================  =====

From the lane's synthesis to the end of the own checks took 2 h 58 min;
make signoff itself ran 2 h 42 min. make's exit status was 0: the target
goes on past the top's FAIL and the own checks' misses, which are read from
their outputs.

2. The lane
===========

Every stage report of the lane equals that of runs/hca_lane_route_7.rst and
of the route stage of runs/hca_lane_route_5.rst:

::

    route.txt          setup wns slow 1.9 ps, hold wns fast -3.7 ps, drc 0, wire 284,701 um
    clock_balance.txt  pass 2 routed cclk spread 15.1 ps, latest 201.7 ps; cclk_aon mean after cclk -6.3 ps SS, -7.1 ps FF; setup slow 10.9 ps, hold fast 3.6 ps
    eco.txt            shift hold wns fast 3.9 ps, drc 0
    eco_slew.txt       slew pins over 0, func setup wns slow 9.6 ps, hold wns fast 2.5 ps, drc 0

The three hand-off Liberty views are the same files byte for byte as
views/hca_lane_*.lib, which the earlier session wrote from its own build
(the committed copy differs only in its generated header line). The lane's
sign-off::

    figures: ... die_area_um2=16473 ... wire_length_um=2.8476e+05 power_mw=21.049 period_ns=0.89286 setup_slack_ns=0.009586 hold_slack_ns=0.00395 ...
    SIGNOFF PASS hca_lane: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/hca_lane.toml --release -j 6 --out
build/signoff/hca_lane_release``, on the same layout beside the top's
flow::

    SIGNOFF PASS hca_lane: 30 passed; not applicable: frozen, antenna, levels, faults

``make check-lane-tree`` (in make signoff's checks): cclk insertion 203.5
ps, skew 16.7 ps; cclk_aon 188.6 ps, skew 7.4 ps, mean 7.0 ps before the
cclk tree's; lclk 155.2 ps, skew 15.3 ps; PASS, as in
runs/hca_lane_route_7.rst.

3. The top
==========

The top was built by its committed flow on the lanes' views of this build.
The stages' own timing at the end of eco_fix and eco_vt::

    [INFO FLW-0391] extracted        setup slow     1.7 ps  tns       0.0 ps  hold fast    1.5 ps  hold slow   20.1 ps
    [INFO FLW-0391] offset buffers   setup slow     1.7 ps  tns       0.0 ps  hold fast    4.1 ps  hold slow   17.4 ps
    [INFO FLW-0391] shift hold       setup slow  1790.9 ps  tns       0.0 ps  hold fast    4.9 ps  hold slow   17.3 ps

clock_retap.tcl moved the same two branches of the packet buffer's tree as
in runs/top_eco_7.rst (wire11634 to 386.6 to 394.5 ps, wire11633 to 368.2
to 441.6 ps late at SS).

The top's sign-off in make signoff (build/signoff/crevasse_hca)::

    FAIL  rebuilt      0 of 3 items passed, 0 s
        fail views/crevasse_hca_fast.lib: 343 entries differ from build/crevasse_hca/handoff/crevasse_hca_fast.lib: ...
    PASS  slack        36 of 36 items passed, 66 s
    PASS  drc          3 of 3 items passed, 1928 s
        note: the deck ran on 400 of the die's 1998 windows; --seed draws others
        note: 365596 markers lie in 18 rules that stock blocks break too, and are not judged
    OPEN  lvs          6 of 7 items passed, 444 s
        fail wells: 1536 n-wells reach no tap (fill every row): ... [open: tool: ...]
    figures: ... die_area_um2=1.9347e+05 ... cell_area_um2=4864.3 wire_length_um=5.908e+05 power_mw=203.71 period_ns=0.89286 setup_slack_ns=0.001708 hold_slack_ns=0.005511 ...
    SIGNOFF FAIL crevasse_hca (not signed off): 29 passed; failed: rebuilt; open: lvs; not applicable: frozen, antenna, faults

Every other check passed, in every mode and corner: setup +1.7 ps (func
SS, u_lane7/cfg_rdata[22] to u_cmd/read_data[22]), hold +5.5 ps (func and
shift FF), clock slew 48.8 ps at TT (limit 60), cclk port registers 35.9,
30.3 and 27.6 ps from the mean at SS, TT and FF (limit 44.6), data slew
258.8 ps worst (limit 320), IR drop 1.63% (10.3 mV).

The rebuilt check failed because views/crevasse_hca_*.lib still held the
views of the earlier top layout (runs/top_eco_7.rst), whose lanes were the
release's. ``make views-top`` copied this build's views into views/
(commit 338d016), and ``signoff run signoff/crevasse_hca.toml --only
lock,rebuilt --out build/signoff/top_rebuilt`` then passed it::

    PASS  rebuilt      3 of 3 items passed, 0 s

The whole top sign-off was then run again on commit 338d016 (``signoff run
signoff/crevasse_hca.toml -j 8 --out build/signoff/top_final``, 21:24)::

    SIGNOFF OPEN crevasse_hca (not signed off): 30 passed; open: lvs; not applicable: frozen, antenna, faults

with the same figures as above.

The lvs wells item is the 'tool:' row of signoff/pending, tried again here
on the rebuilt layout with the same result (1,536 n-wells, all in the
lanes); ``make check-well-taps`` on the merged GDS found 3,841 n-well
regions, none without a tap (25,615 taps).

4. Own checks
=============

make signoff's ``make -j4 -k checks`` on build/signoff/crevasse_hca and
build/signoff/hca_lane:

=====================================  ==============================================  ======
check                                  figure                                          result
=====================================  ==============================================  ======
cclk insertion                         553.0 ps (u_region/buffer_enable), limit 595    PASS
cclk skew, block                       188.6 ps, limit 100                             FAIL
cclk skew, inside each lane            71.7 to 74.9 ps, limit 80                       PASS
regional gate arrival                  55.0 to 57.2 ps, limit 150                      PASS
txclk                                  158.1 ps, skew 18.5 ps                          PASS
lclk0 to lclk7                         192.1 to 193.1 ps, skew 27.9 ps                 PASS
flat func SS                           setup -12.4 ps, hold +3.8 ps                    FAIL
flat func FF                           setup +202.2 ps, hold -11.6 ps                  FAIL
flat shift SS / FF                     hold +30.1 / +7.2 ps, setup passes              PASS
lane tree                              cclk skew 16.7 ps, insertion 203.5 ps           PASS
gated share                            98.08% (50,015 of 50,994), limit 90%            PASS
SLVT share                             0.00% synthesized, 0.49% placed, limit 32%      PASS
lane utilization, channels             50.33% placed, 10.368 um channels               PASS
well taps                              3,841 regions, none untied                      PASS
four-state                             8,467 edges, none unknown                       PASS
proofs, clusterer equivalence          flags request proved, broken copy refuted;      PASS
                                       5,429 equivalences, none open
idle power                             10.85% (11.65 of 107.31 mW)                     PASS
=====================================  ==============================================  ======

``make check-scan-full SCAN_BUILD=build/checks_scan`` on this build's final
top and lane databases, beside the top's sign-off::

    scan trace PASS: 56182 of 56182 flops on the chains
    scan PASS: 36 of 36 chains shift
    scan run time 3517 s

``make trunk-table`` wrote doc/plan/trunk_table.rst from this build's top
sign-off output (commit 338d016): gate pins 55.0 to 57.2 ps, region pins
239.2 to 287.4 ps, registers 409.0 to 553.0 ps at SS; the two pins of a
lane within 3.9 ps at SS and 2.9 ps at FF. The lanes' cclk_aon registers now
lie at 457.6 to 473.1 ps at SS, inside their lanes' cclk registers (446.0
to 472.3 ps); on the layout of runs/top_eco_7.rst they lay at 493.3 to
509.7 ps, 30 to 40 ps after them.

5. What changed against the layout of runs/top_eco_7.rst
========================================================

==============================  ======================  ======================
figure                          top_eco_7 layout        this build
==============================  ======================  ======================
sign-off setup, func SS         +7.0 ps                 +1.7 ps
sign-off hold, worst            +1.6 ps                 +5.5 ps
clock slew at TT                50.5 ps                 48.8 ps
cclk insertion                  553.7 ps                553.0 ps
cclk skew, block                190.8 ps                188.6 ps
cclk skew, lanes                117.3 to 120.4 ps       71.7 to 74.9 ps
flat func SS setup              -2.4 ps                 -12.4 ps
flat func FF hold               -21.7 ps                -11.6 ps
==============================  ======================  ======================

The partition skew inside the lanes now passes, since the lane's cclk_aon
tree no longer lies 30 ps after its cclk tree (review D3). The block skew
is set as before by the top's region trees: the packet buffer's 1,961
u_event registers spread from 409.0 to 533.9 ps late at SS below one trunk
end, u_merge's from 414.6 to 506.2 ps, and u_region/buffer_enable lies at
553.0 ps behind its setup offset buffers, while the earliest early
arrivals (354.4 ps in u_event, 357.9 ps in u_merge) lie about 200 ps
before it (the check's sinks file, build/checks/flat/clocks). That is the
split of review D1, still open.

6. Flat setup through lane 7's read data
========================================

The flat check's worst setup path is the one that sign-off reports as its
worst (+1.7 ps), u_lane7/u_regs/cfg_rdata[22] to u_cmd/read_data[22], at
-12.4 ps. Its two timings, stage by stage (ps, SS, late):

==========================================  ===================  =====================
piece                                       sign-off, lane view  flat
==========================================  ===================  =====================
u_lane7/cclk pin to the lane's output       346.5 (to the pin)   341.3 (to output89/Y)
output89/Y or the pin to u_cmd/place9257/Y  60.4                 19.1 wire + 60.8
place9257/Y to the endpoint                 555.7                555.6
==========================================  ===================  =====================

So the flat path spends 14.3 ps more between the lane's output buffer and
the top's first buffer than the lane's view gives. output89, the lane's
port buffer of cfg_rdata[22], is a BUFx2 at (22.6, 0.8) um while its pin
lies at (65.2, 0) um: the buffer drives 43 um of the lane's wire (9.4 fF)
and the top's 25 um (15.9 fF with the pin), and the slew at the pin is
145 ps falling, 183 ps rising, in the lane's own timing with that load
(set_load 15.88 on the port; 27.0 ps of wire delay after output89/Y). Of
the lane's 120 outputs, 51 have their driver more than 10 um from the pin
and 26 more than 20 um, cfg_rdata[1] to [22] among them at 40 to 46 um;
the four scan outputs, 93 to 99 um, are driven by BUFx16f.

The lane's slow view (views/hca_lane_slow.lib, the same file as this
build's) gives the arc from cclk to cfg_rdata[22] falling as 330.6 ps at
15.88 fF (interpolated between 322.1 ps at 11.52 fF and 344.5 ps at 23.04
fF), with a transition of 69.7 ps; sign-off's 346.5 ps is that arc with
the 5% late derate. The lane's own timing on its extracted wires with the
same load (flow/top/lane_views.tcl's set-up, set_load 15.88 on the port,
derated) puts output89/Y at 342.8 ps and the port at 369.9 ps, 326.5 and
352.3 ps without the derate, with 145 ps of transition at the port. The
view thus carries about 4 ps of the 26 ps of wire delay between the port
buffer and the pin, and half the transition: write_timing_model does not
give this resistive output route its delay into the load.

The lane's databases before and after placement show where the distance
comes from: on 2_5_pin_place.odb no port buffer exists yet; the global
placement stage (3_1_global_place.odb) puts output89 at (22.6, 1.0) um,
beside the register file's logic that feeds it, and leaves 43 of the 120
output drivers more than 10 um from their pins (50 after legalization in
3_3_place.odb, unchanged through the tree and global-route repair).

The cause is therefore in the lane: its port buffers of the register read
data stand 40 um and more from their pins, and the lane's timing view
(write_timing_model) does not carry the wire delay that such a weak driver
on a long route gives into a load at the top. The fix is to place each
port buffer at its pin in the lane's flow (flow/lane/global_place.tcl
inserts them with buffer_ports ahead of global placement, which then
pulls them to their logic), so that the long wire hangs on the buffer's
input inside the lane, where the lane's repair and sign-off time it, and
to judge the view against the lane's own timing with the top's load on
the port. That needs the
lane built again and the top after it, which did not fit this session.
Row flat_timing of signoff/pending keeps the figure.

The flat hold miss at FF (-11.6 ps on u_cmd/command_id[0], and nine other
command input paths) is the port reference difference of runs/top_eco_6.rst
section 5: the flat design refers the command budget to the mean over every
cclk register, the lanes' included, while sign-off refers it to the top's
own. It fell from -21.7 ps, since the lanes' mean moved with their trees.

7. CI
=====

``.ci/run`` on a clean clone of commit 9dacaeb (``env -i PATH=$PATH HOME=
FLOW_HOME=/opt/orfs/flow``), with nothing else of the project running::

    real	11m0.924s
    exit 0

8. Trials at placement (not in the flow)
========================================

Two changes to the port buffers were judged on the lane's placed database
only, in a folder of their own (build/lane_pb), with the lane's
SS setup of lane_views.tcl and set_load 15.88 on cfg_rdata[22]:

* Every port buffer moved to its pin after global placement (a script that
  sets each input* and output* buffer at its pin's location inside the
  core; 73 of 189 lay 10 um or more from their pins), then the committed
  scan_stitch and detail_place stages: output drivers more than 10 um from
  their pins fell from 50 to 4 (the scan outputs' repeaters), the lane's
  setup at placement stayed at -3.4 ps, and output89 stood 0.6 um from its
  pin. But the long wire then hung on u_regs/_2758_ (INVx1), whose output
  slew rose from 50.0 to 160.7 ps, and the port's arrival moved from 405.8
  to 460.3 ps: the lane's loose output budget on cfg_rdata (400 ps outside,
  256 ps of slack) left repair no reason to drive that wire harder.
* output89 resized on the committed placement: arrival at the port 423.7
  ps as BUFx2, 395.8 ps as BUFx4f and 387.6 ps as BUFx6f, with 26 to 28
  ps of wire delay after the buffer in each case.

Neither alone closes the gap: the first moves the route where the view
sees it but slows the path by 54.5 ps, the second keeps the route the view
misjudges. A fix needs the port buffer at its pin together with a budget
on the read data outputs that makes the lane's repair drive the route
(the top spends about 600 ps on that path across the die), and a check of
each output arc of the view against the lane's own timing at the top's
load. That is left for the next attempt.

The same on a clean clone of commit 34c93af, the head after sections 6 to
8 were written::

    real	10m10.547s
    exit 0

9. Release bars on the top
==========================

``signoff run signoff/crevasse_hca.toml --release -j 12 --out
build/signoff/top_release`` on commit ae30404 (the same layout and views)::

    SIGNOFF FAIL crevasse_hca (not signed off): 30 passed; failed: lvs; not applicable: frozen, antenna, faults

The release bars count the open 'tool:' row on lvs wells as a failure, as
in runs/top_eco_6.rst; every other check passed, drc included. The lane
passed its release bars (section 2).
