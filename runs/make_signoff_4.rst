.. ==========================================================================
.. make_signoff_4.rst  make signoff from an empty build folder in 23 GiB,
..                     with the own checks under a memory budget
.. ==========================================================================

=====================================================================
make signoff in 23 GiB with the own checks under a memory budget
=====================================================================

This record covers one ``make signoff`` from an empty build folder, run
inside a memory limit of 23 GiB, after the own checks were put under a
memory budget (scripts/mem_budget, commits 7300bef and fc44f7a).

1. Before the budget (as reported)
==================================

The failure this run answers was reported from a ``make signoff`` of
commit 5ffd012 from a clean clone with an empty build folder, on a machine
of 8 cores and 23 GiB, SIGNOFF_THREADS and SIGNOFF_CHECK_JOBS at their
defaults (8 and 4). Both levels' sign-off came out as recorded for main.
Then, in ``make -j4 -k checks``, two flat timing sessions (6.09 and
5.98 GB resident) and clock latency (6.08 GB) were up when the idle power
check's Verilator build (6.24 GB) and then the scan check's Icarus compile
(6.22 GB) started, and the kernel killed both for lack of memory. The
checks printed::

    idle_power FAIL: netlist simulation not built
    scan FAIL: compile error

These figures are the report's; that failure was not run again here.

2. The budget
=============

scripts/mem_budget starts a command once its reservation and those of the
jobs already running fit in the machine's memory, or its control group's
limit if smaller, less 3 GiB; the reservations sit in a ledger that every
run on the machine shares, and a job over the budget runs alone. It samples
the summed resident set of the command's process tree each second and
writes the reservation, the wait and the peak to build/checks/mem_budget.log.
scripts/checks.mk and scripts/scan.mk run each check that loads a whole
level under it: flat timing (four runs), clock latency, idle power and the
full scan shift at 7 GiB, well taps at 4, the lane's trees and the placed
databases at 2. ``make checks`` now starts the full scan shift first and
the light checks before the flat ones.

``make mem-budget-test`` (tests/checks/mem_budget_cases, in ``make ci``)
passed: two jobs of 6 GiB in a budget of 10 ran one after the other, two
of 4 GiB side by side, one of 12 GiB alone, and two processes of 300 MiB
under one job gave a peak of 0.61 GiB (largest process 0.31 GiB). A copy
of the script that admits every job failed the first case, and a copy
without the sampling failed the last (0.31 GiB), each with exit 1.

3. The run
==========

Commit 7300bef was cloned into /var/cache (build/ a link to an empty
folder), and ``make signoff`` (SIGNOFF_THREADS 8, SIGNOFF_CHECK_JOBS 4,
their defaults) was started there at 04:00:53 UTC inside a memory control
group (cgroup v1) whose limit was 23 GiB (24,696,061,952 bytes). The
machine has 15 cores, which were not limited, and 48 GiB. At 05:25:18 the
clone was moved forward to fc44f7a, which changes only scripts/mem_budget,
its test and README.md, none of which a step before the own checks reads;
the own-check step therefore ran fc44f7a's files. Nothing else of the
project ran in the control group. Outside it, CI ran from 07:00 to 07:18
(and a first CI run, on 7300bef, from 04:03 until it was stopped at
04:05).

==============================================  ==========
step                                            ended (UTC)
==============================================  ==========
lane, synthesis                                 04:02
lane, clock tree (4_1_cts)                      04:13
lane, route stage                               04:46
lane, final database and GDS                    05:28
lane, hand-off views                            05:29
lane sign-off (-j 6, beside the top's flow)     05:53
top, synthesis                                  04:15
top, placement                                  04:26
top, clock tree                                 04:29
top, route stage (5_2_route)                    04:54
top, trunks and ECO stages to 5_4_eco           07:09
top, eco_fix, eco_vt                            07:55
top, eco_close                                  08:22
top, final database and GDS                     08:24
hand-off views of both levels                   08:32
top sign-off (-j 8), killed (section 4)         about 08:42
own checks (make -j4 -k checks) started         08:42
==============================================  ==========

The times are those of the stage outputs in the build folder. The build
to the top's GDS took 4 h 24 min and to the hand-off views 4 h 31 min.

4. Memory of the layout and sign-off steps
==========================================

The control group's usage reached its limit of 23 GiB first at 05:38,
while the top's route and ECO stages (one openroad process of 8.6 to
9.0 GiB resident) ran beside the lane's sign-off (its python3 process
3.8 GiB); the kernel reclaimed page cache at the limit and killed nothing
in the layout steps. The largest processes sampled each 30 s during the
layout steps were openroad at 10.2 GiB (07:38) and, in the top's
sign-off, its python3 process at 9.96 GiB (08:38).

The top's sign-off (``signoff run signoff/crevasse_hca.toml -j 8``,
started at 08:32) was killed for lack of memory in the control group at
about 08:42, after its power check had printed at 537 s. The kernel's
record::

    oom-kill:constraint=CONSTRAINT_MEMCG,...,oom_memcg=/hca23,task_memcg=/hca23,task=python3,pid=1058
    Memory cgroup out of memory: Killed process 1058 (python3) total-vm:13231208kB, anon-rss:8468608kB

make printed ``make: [Makefile:109: signoff] Killed (ignored)`` and went
on to the own checks. The sampled processes at 08:42 and 08:43 besides
the checks' own were two C++ compiler processes (4.1 to 6.2 GiB each) and
an openroad process of 2.3 GiB, which ran on until about 08:44; the
control group's usage reached 21.4 GiB at 08:43:17 and nothing more was
killed (memory.oom_control: oom_kill 1 at 09:27).

5. Verdicts
===========

The lane (build/signoff/hca_lane)::

    PASS  rebuilt      3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS hca_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with setup +7.3 ps at SS, hold +4.5 ps at FF, 49,868 synthesized and
50,414 placed cells, wire length 296,610 um: the figures recorded for
main's lane. The lock check had no locked copy to compare with in a clone
outside the project's folder.

The top has no verdict, since its run was killed. The checks that it
printed before that all passed, among them rebuilt (3 of 3: the top's
hand-off Liberty views equal views/), electrical (13 of 13), slack (36 of
36), clocks (13 of 13), parasitics, equiv, crossings, design, placement,
size, grid, corners, bench, macros, constrained, exceptions, sdc and power;
lock, frozen and antenna were not applicable. Routing, drc, lvs, ir,
gatesim, mutants, coverage, rtl, levels, goals, faults and record did not
print a result. The top's stage reports show no pin over 320 ps of slew
(eco_vt.txt and eco_close.txt: "pins over 320 ps slew 0").

6. The own checks
=================

The own-check step (``make -j4 -k checks``) started at 08:42 on the
sign-off outputs that the killed run had written (layout/final.v and the
parasitics of both levels), under a budget of 20.0 GiB (23 GiB less 3).
This record was written at 09:30, with the step still running. Its
build/checks/mem_budget.log held then::

    mem_budget build/checks/crevasse_hca_placed.v: reserved 2.0 GiB of 20.0 GiB, waited 0 s, peak 0.15 GiB (largest process 0.15 GiB), exit 0
    mem_budget build/checks/hca_lane_placed.v: reserved 2.0 GiB of 20.0 GiB, waited 0 s, peak 0.14 GiB (largest process 0.14 GiB), exit 0
    mem_budget check-vt-share-placed: reserved 2.0 GiB of 20.0 GiB, waited 0 s, peak 0.17 GiB (largest process 0.17 GiB), exit 0
    mem_budget check-utilization-lane: reserved 2.0 GiB of 20.0 GiB, waited 0 s, peak 0.19 GiB (largest process 0.19 GiB), exit 0
    mem_budget check-utilization-top: reserved 2.0 GiB of 20.0 GiB, waited 0 s, peak 0.18 GiB (largest process 0.18 GiB), exit 0
    mem_budget check-well-taps: reserved 4.0 GiB of 20.0 GiB, waited 0 s, peak 0.87 GiB (largest process 0.87 GiB), exit 0
    mem_budget check-lane-tree: reserved 2.0 GiB of 20.0 GiB, waited 0 s, peak 0.85 GiB (largest process 0.85 GiB), exit 0
    mem_budget check-flat-timing-func-SS: reserved 7.0 GiB of 20.0 GiB, waited 0 s, peak 6.37 GiB (largest process 6.37 GiB), exit 0
    mem_budget check-flat-timing-shift-FF: reserved 7.0 GiB of 20.0 GiB, waited 0 s, peak 4.15 GiB (largest process 4.15 GiB), exit 0
    mem_budget check-clock-latency: reserved 7.0 GiB of 20.0 GiB, waited 0 s, peak 6.13 GiB (largest process 6.13 GiB), exit 1

and the ledger held the full scan shift and idle power (7 GiB each),
while flat timing func-FF and shift-SS had waited 44 minutes. Those two
were held back as the budget intends, but not in the order they came:
each time a flat check ended, make started the next one, which took the
freed memory at once, before the waiting jobs polled again (every 2 s).
No check of this step was killed up to then; the control group's usage
stayed at or under 12.3 GiB from 08:44 to 09:27.

The checks that had ended gave the figures of main's layout
(runs/top_eco_9.rst, section 5):

=====================================  =====================================
check                                  result
=====================================  =====================================
flags proof, four-state, clusterer     PASS
gated share                            98.08%, PASS
SLVT share                             0.86% of the top's placed cells, PASS
utilization, channels                  lane 51.15% placed, channels 10.368 um, PASS
well taps                              3,841 n-well regions, none untied, PASS
lane trees                             cclk skew 17.7 ps, insertion 207.6 ps, PASS
flat func SS                           setup +2.0 ps, hold +18.7 ps, PASS
flat shift FF                          hold +5.8 ps, PASS
cclk insertion                         556.0 ps, PASS
cclk skew, lanes                       76.0 to 79.5 ps, PASS
cclk skew, block                       182.3 ps against 100 ps, FAIL (listed miss)
scan trace                             56,702 of 56,702 flops on the 36 chains
=====================================  =====================================

Flat timing func-FF and shift-SS, idle power and the scan shift itself
had not ended.

7. Not done
===========

* The top's sign-off did not run to its end: ``signoff run -j 8`` was
  killed for lack of memory in 23 GiB (section 4). It runs the sign-off
  tool's checks side by side at SIGNOFF_THREADS jobs, and that job count
  is not yet fitted to the machine's memory. Its verdict, and the full
  run that would show the top rebuilt on this commit equal to main's top
  (beyond the rebuilt views and the 19 checks that passed), are missing.
* The own-check step had not ended when this record was written, so its
  idle power and scan shift figures are not in it.
* The failure of section 1 was not run again here; its figures are the
  report's.
* The build's folder is /var/cache/crevasse-hca/run38 on this machine.
