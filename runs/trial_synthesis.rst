.. ==========================================================================
.. trial_synthesis.rst  first cell counts and the MASK_ENTRIES choice
.. ==========================================================================

=====================================
Trial synthesis and MASK_ENTRIES
=====================================

The first synthesis of each level, with every unit at full size, gave the
counts below (ORFS synthesis, LVT and RVT mapping, macros as blocks). The
lane count is from runs/hca_lane_synth_vt.rst and the top count from
runs/top_synth_1.rst.

===============  ==============  =============  ==================  ==============
level            MASK_ENTRIES    cells          flip-flops          estimate
===============  ==============  =============  ==================  ==============
hca_lane         32              51,277         6,831               24,000
crevasse_hca     (lanes apart)   27,453                             17,000
===============  ==============  =============  ==================  ==============

Both levels are over their estimates, so MASK_ENTRIES was set to 16, the
bottom of its accepted range of 16 to 48. The lane was synthesized again
with 16 entries (runs/hca_lane_place_2.rst)::

    47312  7.4E+03 hca_lane
    Chip area for top module '\hca_lane': 7398.128600

The block is still off with the parameter set. Eight lanes of 46,816 placed
cells and a top of 29,306 placed cells (runs/top_place_4.rst) come to about
404,000 placed cells against the planned 209,000, a factor of 1.93. The
locked ceilings on synthesized cells (48,000 for the lane and 34,000 for
the top) hold.

The excess follows from the flip-flops that the plan's structures need. A
quick Yosys synthesis of the clusterer alone counted 5,258 flops in it: two
512-bit occupancy bitmaps, the 128-entry alias table in flops, per-entry
tags and states, and the pipeline. The lane has 6,545 in all. ASAP7 has no
flop with an enable, so each stored bit costs a flop, its output inverter
and an enable multiplexer, about three to four cells, before any logic. The
design was neither padded nor cut to approach the estimate.
