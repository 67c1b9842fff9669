.. ==========================================================================
.. top_signoff_1.rst  first sign-off runs of the top
.. ==========================================================================

=====================================
crevasse_hca sign-off, first runs
=====================================

1. First run on the routed top
==============================

``signoff run signoff/crevasse_hca.toml`` (signoff 1.6d, ``-j 8``) read a
copy of the routed top of runs/top_route_1.rst (commit 5d12339, folder
given by ``-D top_build``) with the lanes' hand-off views, in both modes
(func, shift) at SS, TT and FF. Every check ran but drc, which ran apart on
3 cores and was stopped after 64 of its 426 windows, since the whole deck
would have taken about six hours. The verdict of the main run::

    SIGNOFF FAIL crevasse_hca (not signed off): 21 passed; failed: crossings,
    ir, lvs, slack, clocks, electrical, levels, record; not applicable:
    frozen, antenna, rebuilt, faults; not run: drc

Each failure, its cause and the change it led to are listed below.

===========  =============================================  ==========================================
check        finding                                        cause and change
===========  =============================================  ==========================================
electrical   4,195 pins over the 320 ps slew limit, worst    scan_en was held low while placement
             an SE pin at 354 ns                            repaired the design, so its net to every
                                                            scan flop was never buffered; placement
                                                            and the ECO now leave it free
slack        setup func SS -138.0 ps (cmd_valid to           the command registers are clocked 31 ps
             u_cmd/opcode, 237 endpoints, TNS -6.88 ns);     (SS) to 61 ps (FF) before the mean, no
             hold func FF -65.8 ps (lane 1 done_tag to the   repair ran after routing, and func mode
             merge tree), shift SS -202.5 ps (FIFO pointer   leaves the FIFO's synchronizers and scan
             synchronizers), scan_out[3] output hold         outputs untimed; ECO stages added
clocks       port_skew func TT 48.3 ps and FF 61.0 ps       the always-on branch of the command
             against 44.6 ps (command registers early);     registers was balanced at SS with buffer
             clock slew at TT 117.6 ps against 60 ps on     stages alone; delay stages now go ahead
             69 register pins                               of it by offset at both corners, and
                                                            leaves of long reach are split
ir           VDD 11.07% (69.8 mV), VSS 21.68% (136.6 mV)     the two outermost spine rails west of
             against 2%, each on one rail from x = 1 to     the lanes got no via to the M5 straps,
             about 150 um                                   which the lanes' 1.08 um grid halo cut
                                                            short; the halo is now 0.95 um
crossings    the lanes' raw reset pins unlisted; the shift   'other' entry for the lanes' reset pins
             entry matched nothing                          (each lane releases them through its own
                                                            synchronizer); shift entry dropped
lvs          wells: 1,584 n-wells reach no tap               tool: every flagged region is one of the
                                                            198 n-well strips of each of the eight
                                                            lanes, whose taps the run does not see
                                                            inside hca_lane; the lane's own run passes
                                                            wells on the same GDS
levels       the lane's own run fails (slack)               open, lane setup miss
record       no row in runs/signoff.csv                     written by a run with --record
===========  =============================================  ==========================================

The clocks at the command port, seen on the routed database of this run
(own STA of build/crevasse_hca/5_2_route.odb with its extraction), were the
following.

=====================  ==========  ==========
figure                 SS          FF
=====================  ==========  ==========
mean register arrival  694.8 ps    445.3 ps
command registers      663.6 ps    384.3 ps
clock root slew        285.8 ps    (not read)
=====================  ==========  ==========

The partial drc run found, in its 64 windows, markers of rules that stock
blocks do not break: GCUT.AUX.1 (172), M4.W.5 (50), V1.M2.EN.2 (19), M2.A.1
(18), M3.A.1 and M3.W.1 (4 each) and single M1.A.1, M2.W.1, M2.S.2 and
M2.S.6 markers, all in the spine. LISD.S.4-5 (2,840) and the double-named
LIG.LISD.S.7 marker are judged too if sign-off does not match them to its
stock list. The run was incomplete, so these counts are a sample.

2. Repair after routing, tried on the first layout
==================================================

The ECO stage was first tried on the same routed database, with function
mode repaired before shift mode (build/top_eco1, ``--only`` the layout and
timing checks). Its own figures and those of sign-off disagreed, and the
differences set the order of the stage that the flow now runs.

========================  ===================  ===================
figure                    flow (own STA)       sign-off
========================  ===================  ===================
setup func SS             -61.6 ps             -237.9 ps
hold func FF              +5.0 ps              -12.5 ps
hold shift SS             +10.8 ps             -201.9 ps
slew limit                repaired             240 pins over
========================  ===================  ===================

Two causes were found in the reports. In shift mode sclk reaches the txclk
multiplexer at the east end through about 700 ps of repeated data wiring,
so the txclk registers are clocked about 300 ps after the cclk registers.
The shift-mode session therefore put fourteen hold buffers on the path from
out_ready to the output registers, which is also a txclk path of function
mode, and setup there fell to -237.9 ps. That session also timed the nets
that the function-mode session had changed without parasitics, so it saw
too little hold to repair at the FIFO's pointer synchronizers. The stage now
repairs shift mode first, on the routed wires, and function mode second, so
that the setup repair can take back hold buffers that break function-mode
setup. The remaining slew misses are the scan_mode net, which both modes
hold constant, so no repair had buffered it. The function-mode session now
frees it for its electrical repair.

The shift-mode skew between the cclk and txclk trees is a fault of the
clock plan, not of the repair. It stays open: sclk needs a delivery to the
txclk and lclk multiplexers that matches the cclk tree's insertion.

3. Second run, on the rebuilt top
=================================

The top was rebuilt from its power grid on (commit 1a2534f) with the grid
halo, the free scan_en at placement, the root buffer, the port stage, the
leaf split and the ECO stage in its final order. The stages gave the
following figures at SS on their own parasitics.

==============================  ==========  ==========  ==========
stage                           setup WNS   setup TNS   hold FF
==============================  ==========  ==========  ==========
trees (4_1_cts)                 -201.2 ps   -30.0 ns    -115.6 ps
repair on the trees (4_2)       -97.3 ps    -0.48 ns    +4.9 ps
global route                    -115.7 ps   -5.85 ns    -53.6 ps
detailed route (5_2)            -112.0 ps   -10.74 ns   -82.9 ps
ECO, shift then func (5_3)      -113.5 ps   -2.95 ns    +2.4 ps
==============================  ==========  ==========  ==========

Global routing had no overflow, and both detailed routings ended with no
violation. ``signoff run signoff/crevasse_hca.toml --record`` (``-j 6``)
then read the final layout with every check but drc. A first attempt of
this run was stopped by the kernel's out-of-memory killer while three flat
timing sessions shared the machine, and it was started again alone.

The verdict::

    SIGNOFF FAIL crevasse_hca (not signed off): 23 passed; failed: lvs, slack,
    clocks, electrical, levels; not applicable: frozen, antenna, rebuilt,
    faults, record; not run: drc

The run read signoff/pending as it stood at its start, before the rows for
its own findings were written, so it shows them as failed. A run of slack,
clocks and electrical alone with the new rows (build/signoff/pending-check)
shows them as open.

The record check wrote the run's 14 figures to runs/signoff.csv.

==================  ===========================================================
check               result
==================  ===========================================================
slack               setup func SS -113.5 ps (177 endpoints, TNS -2.99 ns); func
                    TT and FF pass; func hold passes at every corner; shift hold
                    -219.7 ps at SS (106 endpoints) and scan_out hold -54.3 ps
                    at FF
electrical          198 to 222 pins over the slew limit, all on one TIELOx1 net
                    with 225 loads in merge node 2
clocks              port_skew 48.1 ps (TT) and 63.3 ps (FF) against 44.6 ps;
                    clock slew 64.5 ps at TT on 10 pins (was 117.6 ps on 69)
lvs                 wells, the tool item of section 1
ir                  VDD 1.75% (11.05 mV), VSS 1.67% (10.51 mV), limit 2% (was
                    11.07% and 21.68%)
crossings           pass
==================  ===========================================================

The setup miss at SS has three groups: the packet buffer's flags to
u_region/buffer_open beside the clock root (-113.5 ps, across the die),
report_tag to flags inside u_event/u_flags (-56.8 ps) and lane 7's
region_req to u_region (-41.2 ps). The first and last are long wires of the
floorplan, and a register stage in the spine is the likely cure. The port
stage of cts.tcl judged the command registers on placement parasitics,
which put them 10.2 to 28.7 ps before the mean at FF, while the routed
trunks put them 63.3 ps before it, so the stage has to be judged on routed
wires or the branch built from wire like the others.

drc was not run on this layout, since the deck's 426 windows take about 18
core-hours on the top. Its partial result on the first layout stands in
section 1.

4. Own checks on the final layout
=================================

The flat checks read this run's netlist and extraction and the lane's
third sign-off run.

============================  ============================================
check                         result
============================  ============================================
flat timing, func SS          setup -133.4 ps (TNS -325 ns, inside lanes),
                              hold -118.0 ps
flat timing, func FF          setup +165.5 ps, hold -86.5 ps (run stopped
                              before its crossing-hold line)
flat timing, shift SS / FF    hold -248.7 ps / -161.3 ps
cclk insertion, latest sink   831.3 ps late with OCV (limit 595 ps)
cclk skew, block / lanes      344.2 ps / 102.6 to 180.8 ps
gate arrival                  71.4 to 75.6 ps late (limit 150 ps)
lclk, txclk                   159.7 to 160.7 ps, skew 21.3 ps; 163.6 ps,
                              skew 23.2 ps
n-well taps                   3,949 regions, none untied
idle power                    9.36% (13.05 of 139.45 mW at SS), limit 15%
============================  ============================================

Flat timing inside the lanes is worse than the lane's own run, because each
lane's cclk and cclk_aon pins arrive on separate branches of the top, so
the top's OCV and the branch offsets enter the lane's paths between its two
clock domains of one clock.
