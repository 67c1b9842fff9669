.. ==========================================================================
.. hca_lane_synth_vt.rst  lane synthesis, Vt mix and cell count
.. ==========================================================================

=====================================
hca_lane synthesis: Vt mix and size
=====================================

The first synthesis of the full lane RTL (MASK_ENTRIES = 32) ran in ORFS
with the shared settings of flow/common/synth.mk: corner WC, no adder map,
``SYNTH_ARGS = -noabc``, hierarchy kept and the slang front end. The stock
Yosys front end stopped on the lane's concurrent assertion::

    rtl/lane/hca_lane.v:236: ERROR: syntax error, unexpected '@'

so the front end was changed to slang, which ORFS runs with
``--ignore-assertions``.

With ``ASAP7_USE_VT = LVT RVT SLVT`` ABC mapped 38% of the cells to SLVT,
against the specification's limit of 32%. The run was repeated with
``LVT RVT``, leaving SLVT to the placement repair, which swaps only cells on
failing paths. The two netlists are compared below.

====================================  ===============  ===============
figure                                LVT RVT SLVT     LVT RVT
====================================  ===============  ===============
cells (macros included)               51,126           51,280
area with macros                      7,814.0 um2      7,828.1 um2
flip-flops (DFFHQNx1)                 6,786            6,831
SLVT cells                            19,580 (38.3%)   0
yosys and ABC time                    about 3 min      3 min 10 s
====================================  ===============  ===============

The cell count is more than twice the plan's 24,000. The units that the
cells went to are shown below (count including submodules, from the LVT RVT
netlist).

===============================  ======
unit                             cells
===============================  ======
u_clusterer/u_entries            7,779
u_clusterer/u_alias              6,158
u_regs (mask table included)     5,161
u_clusterer/u_occupancy          3,919
u_clusterer (own logic)          3,936
u_link_fifo                      3,266
u_clusterer/u_output             1,889
u_clusterer/u_labels             1,881
u_clusterer/u_trunc              1,560
u_mask                           936
u_decoder                        417
===============================  ======

The mask table itself (32 entries of 19 bits in u_regs and the comparators
in u_mask) is a small part, so MASK_ENTRIES at 16 would not bring the lane
near its estimate. The outline that follows from this netlist is in the run
record of the placement (hca_lane_place.rst).

Not checked here: equivalence of the netlist with the RTL, and the RTL of
hca_clusterer.v as changed after this synthesis.
