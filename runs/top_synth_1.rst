.. ==========================================================================
.. top_synth_1.rst  first synthesis of crevasse_hca
.. ==========================================================================

Top synthesis 1
===============

The first full synthesis of crevasse_hca (make top-synth) maps the top at
SS with LVT and RVT cells, the lane as a black box from its Liberty view and
the four banks from the kit's views. The slang front end reads the RTL's
concurrent assertions, which the built-in parser rejects. A first attempt
that read the lane's RTL with hca_lane blackboxed failed in OpenSTA, because
slang writes the lane's default parameter onto every instance
(``hca_lane #(.MASK_ENTRIES(...)) u_lane0``). The lane now comes in only as
its Liberty view.

The top holds 27,453 cells (3,247 um2) besides the lanes and banks, 1.6
times the plan's estimate of 17,000 and under the ceiling of 34,000. The
lines below are from logs/synth_stat.txt.

::

    27465 7.44E+04 crevasse_hca
     5597  709.259   hca_out_fifo$crevasse_hca.u_event.u_fifo
     4385  507.588   hca_trunc_flags$crevasse_hca.u_event.u_flags
     2314  292.621 hca_cmd_unit$crevasse_hca.u_cmd
     2147  269.482   hca_packet_builder$crevasse_hca.u_event.u_builder
     1221  146.587   hca_merge_node$crevasse_hca.u_merge.g_pair[0].u_node

The units that exceed their share are listed below.

=====================  ======  =============================================
unit                   cells   cause
=====================  ======  =============================================
merge tree (7 nodes)   8,410   each node holds a register stage and a
                               two-entry skid buffer of 64 + lane bits
output FIFO            5,597   8 x 128 bits of storage in flops, with its
                               read multiplexer
truncation flags       4,385   per-tag flags of eight lanes
=====================  ======  =============================================

Nothing was changed in the flow for this. The resynthesis for the last
placement (top_place_4), on the RTL of that time, gave 27,608 cells
(3,248 um2). The count stands against the ceiling, and the plan's estimate
should be raised to about 27,500.
