.. ==========================================================================
.. clean_build_1.rst  make signoff from an empty build folder on 7acb838,
..                    and the lane rebuilt on 9eccf94
.. ==========================================================================

=====================================================================
Clean build of 7acb838, its slew misses, and the lane on 9eccf94
=====================================================================

This record covers a build of commit 7acb838 from an empty build folder on
a new machine (build/ a link to an empty folder under /var/cache), the
top's electrical misses that it showed, their cause in the lane's RTL, and
a rebuild of the lane on commit 9eccf94, which removes that cause. All
flow stages ran at 8 threads (``make signoff``, SIGNOFF_THREADS 8, and
``make signoff-lane NUM_CORES=8``).

1. The build of 7acb838
=======================

``make signoff`` was started at 15:13 UTC and stopped once its first step
(``make -j3 signoff-lane top-gds``) had written the top's GDS (about
19:50), so its hand-off, top sign-off and own-check steps did not run.

The lane's sign-off inside it (build/signoff/hca_lane)::

    FAIL  rebuilt      0 of 3 items passed
        fail views/hca_lane_fast.lib: 733 entries differ from build/hca_lane/handoff/hca_lane_fast.lib ...
        fail views/hca_lane_slow.lib: 777 entries differ ...
        fail views/hca_lane_typical.lib: 739 entries differ ...
    FAIL  record       15 of 16 items passed
        fail wire_length_um: 3.0278e+05, recorded as 2.9661e+05 (within 5.93e+03)
    figures: ... synth_cells=49916 ... cell_area_um2=6675.6 wire_length_um=3.0278e+05 ... setup_slack_ns=0.002505 hold_slack_ns=0.004023 ...
    SIGNOFF FAIL hca_lane (not signed off): 28 passed; failed: rebuilt, record

The top's flow on that lane split six clock leaves in eco_shift.tcl
(clock_leaves.tcl, 12 buffer copies). The three registers of
clknet_leaf_185_buffer_trunk_end_clk went to three copies, clock_leaf_9 to
clock_leaf_11, each hung on the leaf buffer's input net, net12557, whose
driver wire12562 (BUFx16f_ASAP7_75t_SL) stands at x = 460.9 um;
clock_leaf_9 stands at x = 271.8 um and clock_leaf_10 at 305.3 um. On the
routed database 5_4_eco.odb with the flow's own extraction, their input
slews at SS were 260.0 and 250.6 ps, and eco_vt.txt and
eco_close_swaps.txt each reported ``pins over 320 ps slew 2``.

``signoff run signoff/crevasse_hca.toml --only electrical -j 4 --out
build/signoff/repro_7acb838`` on the top's final database::

    FAIL  electrical   7 of 13 items passed, 172 s
        fail slew/func/SS: 2 pins over; worst clock_leaf_9/A 0.3618 ns (at most 0.32), clock_leaf_10/A 0.3229 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst clock_leaf_9/A 0.3558 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst clock_leaf_9/A 0.353 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst clock_leaf_9/A 0.3618 ns (at most 0.32), clock_leaf_10/A 0.3229 ns (at most 0.32)
        fail slew/shift/TT: 1 pins over; worst clock_leaf_9/A 0.3558 ns (at most 0.32)
        fail slew/shift/FF: 1 pins over; worst clock_leaf_9/A 0.353 ns (at most 0.32)

2. The cause
============

Main's layout and the committed lane views were built from the RTL of
commit 19ac07e (runs/make_signoff_3.rst, runs/top_eco_9.rst). The only
RTL change after it, in rtl/lane/hca_clu_trunc.v, added a register that
only the assertion far_reach reads. Synthesis reads the RTL with
``--ignore-assertions``, so it dropped the assertion but elaborated the
register, and the synthesized lane differed: ``make lane-synth`` gave
49,868 cells on 19ac07e and 49,916 on 7acb838. With the register and the
assertion inside ```ifndef SYNTHESIS`` (commit 9eccf94), ``make
lane-synth`` in a worktree of that commit wrote the same 1_synth.v as in
a worktree of 19ac07e, apart from the source path in its header. In
simulation the assertion stands as before: ``make unit-tags-assert
unit-tags-reach`` passed on 9eccf94, and far_reach fired on the flag 192
beyond the scan tag.

3. The lane on 9eccf94
======================

``make signoff-lane NUM_CORES=8`` in a worktree of 9eccf94 with an empty
build folder (103 min): the hand-off views build/hca_lane/handoff/
hca_lane_{fast,slow,typical}.lib are the files of views/ byte for byte,
apart from the header line that ``make views`` adds (those of the 7acb838
build differ from them in 4,012 lines each). Its sign-off::

    PASS  rebuilt      3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: ... synth_cells=49868 ... cell_area_um2=6672.1 wire_length_um=2.9661e+05 power_mw=21.142 ... setup_slack_ns=0.007327 hold_slack_ns=0.004511 ...
    SIGNOFF PASS hca_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults

(lock is not applicable in a worktree outside the project's folder.)
placed_cells is 50,414 and utilisation 51.85%, the figures of main's
lane.

4. Not run
==========

The top was not rebuilt on 9eccf94 in this session: to its GDS it takes
about 2 h 45 min after the lane's hand-off views here, and its sign-off
about 70 min more. Its inputs from the lane are the views above, which
equal the committed ones, its own sources are those from which main's top
was built, and the flow has rebuilt both levels byte for byte before
(runs/release_make_signoff_1.rst); a rebuild is therefore expected to give
main's top, whose electrical check passes (runs/top_eco_9.rst), but that
was not measured here.

5. Weakness
===========

clock_leaves.tcl hangs each copy on the leaf buffer's input net wherever
the copy's registers lie, and times nothing on that net afterwards. On the
build of section 1 it put clock_leaf_9 189 um from its net's driver, which
sign-off read as 0.3618 ns of slew at SS. The eco_vt and eco_close_swaps
reports count such pins, but no stage stops on them. On main's layout no
pin is over the limit.
