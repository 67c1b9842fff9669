.. ==========================================================================
.. make_signoff_3.rst  both levels rebuilt on the RTL of commit 271e512
.. ==========================================================================

=====================================================================
Both levels rebuilt on the mended RTL
=====================================================================

This record covers the RTL mends of five reset and truncation defects and
of the top's truncation window, the floorplan iterations they needed, one
build of both levels by ``make signoff`` from an empty build folder on
commit 19ac07e (RTL as of commit 271e512), their sign-off and the own
checks. The machine had been replaced again, so build/ was a new link to an
empty folder under /var/cache.

1. RTL changes and the lane's outline
=====================================

The mends (commits b2acc2f, a5508f2 and 271e512) are described in their
commit messages and in plan sections 3.2 to 3.4, 3.11, 4.5, 4.7 and 4.8.
The lane's outline is fixed by its die area goal of 16,500 um2, and its
floorplan stage stops when the routed estimate of the scan netlist exceeds
52%. The first form of the lane's truncation window (256 pending and
reported slots) did not fit::

    [INFO FLW-0121] scan netlist cells 6847.7 um2, macros 1685.4 um2, routed estimate 54.3% of 16213.9 um2
    [ERROR FLW-0123] routed estimate of 54.3% exceeds the target of 52%

The RTL of 6f2f189, synthesized alone for comparison, gives 6,456.3 um2 and
51.8%, so the mends had about 30 um2 to spare. A second form kept the 128
slots and added 128 ahead bits; it gave 6,630.9 um2, 52.9%
(hca_clu_trunc 245.3 to 372.0 um2 and three 19.3 um2 decoders before the
scan swap). The built form has 64 ahead bits, which covers a scan lag below
64 bunches (plan section 3.11), and the floorplan's routed growth was set
from the layout of runs/make_signoff_2.rst (2.1% measured, 2.5% used)
instead of 4%:

==================================  ===========  ========  ================
lane RTL                            scan cells   growth    routed estimate
==================================  ===========  ========  ================
6f2f189 (before the mends)          6,456.3 um2  4%        51.8%
b2acc2f (256 slots)                 6,847.7 um2  4%        54.3% (stopped)
a5508f2 (128 ahead bits)            6,630.9 um2  4%        52.9% (stopped)
271e512 (64 ahead bits)             6,536.1 um2  2.5%      51.7%
==================================  ===========  ========  ================

The routed lane came out at 51.85% (sign-off utilisation_pct), within the
52% target. check-equiv-clusterer failed once on the first form, on a slip
in the 256-slot priority logic (a shift of 2 at the second prefix level),
and proved each later form equal to the frozen revision with the same
change (tests/checks/clusterer_frozen_mend.patch).

2. Steps and time line
======================

``make lane-cts NUM_CORES=8`` was started at 06:42 and ``make signoff``
(SIGNOFF_THREADS 8) followed at 06:56. Beside them ran the unit benches,
the CI sign-off groups of both levels, the lane's sign-off again on the
committed views, its --release run, a CI run on a clean clone and an early
full scan shift check.

============================================  =====
step                                          ended
============================================  =====
lane, synthesis to the tree (make lane-cts)   06:56
lane, route stage                             07:22
lane, clock_balance, eco, eco_slew, final     07:57
lane, hand-off views                          07:58
top, synthesis to placement                   07:08
top, clock tree                               07:17
top, trunks and routing stages to 5_4_eco     09:13
top, eco_fix                                  09:55
top, eco_vt and final                         10:00
hand-off views of both levels                 10:07
============================================  =====

3. The lane
===========

Stage reports::

    route.txt          setup wns slow -11.3 ps, hold wns fast -4.3 ps, drc 0, wire 296,596 um
    clock_balance.txt  pass 2 routed cclk spread 17.7 ps, latest 208.0 ps; cclk_aon mean after cclk 3.9 ps SS, -2.7 ps FF; setup slow 7.2 ps, hold fast 4.4 ps
    eco.txt            shift hold wns fast 4.5 ps, drc 0
    eco_slew.txt       slew pins over 0, func setup wns slow 7.3 ps, hold wns fast 4.5 ps, drc 0

The worst routed path before clock_balance was in the clusterer's alias
lookup (u_clusterer/s5_a_label[0] to s6_a_label[3], -11.3 ps), not in the
new truncation logic; at placement the worst was scan_tag to the
truncation pending bits (-3.5 ps), which the later stages closed.

The lane's sign-off inside make signoff failed only on rebuilt and record,
which compared against the previous layout's views and figures. After
``make views-lane`` and scripts/record_figures (commit e509a1e),
``signoff run signoff/hca_lane.toml -j 4 --out
build/signoff/hca_lane_final``::

    figures: ... die_area_um2=16473 core_area_um2=16214 cell_area_um2=6672.1 wire_length_um=2.9661e+05 power_mw=21.142 period_ns=0.89286 setup_slack_ns=0.007327 hold_slack_ns=0.004511 ...
    SIGNOFF PASS hca_lane: 30 passed; not applicable: frozen, antenna, levels, faults

and with --release (build/signoff/hca_lane_release)::

    SIGNOFF PASS hca_lane: 30 passed; not applicable: frozen, antenna, levels, faults

4. The top
==========

The top's own stage timing::

    route.txt     setup wns slow -157.6 ps (u_region/u_far_enable7 to the buffer gate), hold fast -105.6 ps
    eco_route.txt setup wns slow  -56.9 ps, hold fast 8.5 ps, drc 0
    [INFO FLW-0391] clock offsets    setup slow   -11.7 ps  tns    -138.7 ps  hold fast -118.5 ps  hold slow -144.2 ps
    [INFO FLW-0391] hold repair      setup slow   -14.3 ps  tns    -164.3 ps  hold fast   15.1 ps  hold slow   41.0 ps
    [INFO FLW-0391] extracted        setup slow   -37.9 ps  tns    -457.5 ps  hold fast   -9.4 ps  hold slow   -2.9 ps
    eco_vt.txt    setup wns slow -37.9 ps, hold wns fast -14.8 ps
    [INFO FLW-0391] shift hold       setup slow  1813.7 ps  tns       0.0 ps  hold fast   -7.0 ps  hold slow    7.9 ps

The worst setup path runs from lane 3's cfg_rdata[26] to
u_cmd/read_data[26]: the lane's view gives 428.9 ps from its clock pin to
the pin at SS, and the top spends 172.9 ps in one AO22x1 behind a chain of
five placement buffers whose last, a BUFx2 of the fastest flavor, drives
it with over 256 ps of slew (eco_vt: "no faster flavor of
BUFx2_ASAP7_75t_SL"). It is the read-data path that runs/make_signoff_2.rst
found 12.4 ps short in the flat timing; with this lane's placement it is
also short in the sign-off view. The hold misses lie on the command inputs
(cmd_data[0] to u_cmd/address[0], -9.4 ps after extraction), whose
registers' clocks the port-skew delays of eco_fix move later. No ECO was
run on the routed top for either in this session.

The top's sign-off in make signoff (build/signoff/crevasse_hca, started
about 10:09, drc 3,225 s)::

    FAIL  crossings    8 of 9 items passed
        fail reset/cclk_rst_n: txclk_rst_n to u_event.u_fifo.fetch_ptr[0]: stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else ...
    FAIL  slack        31 of 36 items passed
        fail setup/func/SS: -0.037868 ns, u_lane3/cfg_rdata[26] to u_cmd/read_data[26]$_DFFE_PP_/D; 35 of 8825 endpoints miss
        fail hold/func/FF: -0.013177 ns, cmd_data[2] to u_cmd/write_data[2]$_DFFE_PP_/D (also func TT, shift TT and FF)
    FAIL  clocks       8 of 13 items passed
        fail port_skew/func/SS/cclk: 0.1068 ns (at most 0.044643), u_cmd/address[4]$_DFFE_PP_/CLK (also TT and FF)
        fail slew/func/TT: 62.466 ps (at most 60), u_cmd/write_data[2]$_DFFE_PP_/CLK (also shift TT)
    FAIL  gatesim      12 of 24 items passed
        fail final/test=idle: fails from seed3: %Error: hca_clu_trunc.v:259: Assertion failed in ...u_u_lane2.u_clusterer.u_trunc.far_reach
    PASS  drc          3 of 3 items passed, 3225 s
    OPEN  lvs          6 of 7 items passed (wells, the 'tool:' row)
    figures: ... cell_area_um2=5102.7 wire_length_um=6.1656e+05 power_mw=204.78 setup_slack_ns=-0.037868 hold_slack_ns=-0.015952 ...
    SIGNOFF FAIL crevasse_hca (not signed off): 23 passed; failed: gatesim, crossings, slack, clocks, rebuilt, levels, record; open: lvs

rebuilt, levels and record compared against the previous layout's views,
the lane's report in build/signoff/hca_lane (written by make signoff
before the lane's views were committed) and runs/signoff.csv. After the
run: the top's views were committed (8c4cd14), its figures recorded in
runs/signoff.csv, the txclk_rst_n gating listed as a crossing with scheme
other, and far_reach made to wait for a reset (01b28c6: at 1 ns of the
seed-3 gate-level runs, which start with random register values, it had
fired in the lane RTL that models the lanes). The top's sign-off was not
run again on those commits before the session ended, so the crossings,
gatesim, rebuilt, levels and record verdicts after them are not measured.
slack and clocks stay open in signoff/pending.

5. Own checks and CI
====================

make signoff's own checks on this layout (make -j4 -k checks)::

    clock_insertion_ps cclk max 606.3 limit 595 FAIL
    clock_skew_ps cclk block 303.5 limit 100 FAIL
    clock_skew_ps cclk u_lane0 84.3 limit 80 FAIL
    clock_gate_arrival_ps 55.1 to 59.1 limit 150 PASS
    clock_skew_ps lclk0 to 7 block 31.7 limit 80 PASS
    flat_timing setup func SS wns_ps -47.2 (u_lane3/u_regs/cfg_rdata[26] to u_cmd/read_data[26]) FAIL
    flat_timing hold func FF wns_ps -36.5, func SS -23.2, shift FF -3.0 FAIL
    gated_share PASS: 98.08% of cclk flops behind a regional gate (50527 of 51514)
    idle_power_pct 11.27 limit 15 PASS
    check-proofs PASS (broken copy refuted)
    equiv_module PASS: hca_clusterer

The full scan shift, run beside make signoff on the same final databases
(``make check-scan-full SCAN_BUILD=...``, 10:12 to 11:41, 88 min in
Icarus)::

    scan trace PASS: 56702 of 56702 flops on the chains
    scan PASS: 36 of 36 chains shift

make signoff's own run of the same target had not ended when the session
stopped. CI: .ci/run on a clean clone of e509a1e (env -i, empty HOME)
passed in 1,068 s beside the top's flow, with check_floorplan PASS 36 of
36 and every bad floorplan input refused.

6. Not done
===========

- No ECO on the routed top for the read-data setup miss, the command-input
  hold misses or the cclk port skew; the top's sign-off was not rerun on
  commits 8c4cd14 and 01b28c6.
- The lane's sign-off in build/signoff/hca_lane was started again on
  01b28c6 and had not ended; its PASS on e509a1e (hca_lane_final and
  --release) is on the laid-out RTL of 271e512.
- Own checks not read to the end: well taps, SLVT share, utilization and
  the lane tree of this layout.
- The block's cclk skew (303.5 ps) and insertion (606.3 ps) are worse than
  on runs/make_signoff_2.rst (188.6 and 553.0 ps); the cause was not
  traced.
