.. ==========================================================================
.. verification.rst  bench runs, reference model and case files
.. ==========================================================================

============================
crevasse-hca verification
============================

1 Reference model
=================

The reference model (``model/hca_model.py``) is written from the interface
specification. It takes the words of each link with their lclk cycles, the
command words with their cclk cycles, the reset and out_ready changes, and
returns the packets that the block must send. Events carry their records as
multisets, the lane_trunc flag and the lost count, and replies carry status
and payload.

The specification leaves some delays open, for example the time from a link
word to the cycle in which the lane handles it, or the cycles in which a
lane access completes. The model carries each such delay as an interval and
evaluates every decision at both ends. A case whose outcome could differ
inside an interval is refused with the rule that was met, and the case
generator is changed until no case is refused. The intervals are listed
below.

=================================================  ====================  ==============
delay                                              interval              unit
=================================================  ====================  ==============
link word sampled to word handled by the lane      1 to 20               cclk cycles
link word sampled to word read from the FIFO       up to 8               cclk cycles
cclk reset released to bunch counter at 0          1 to 7                cclk cycles
command word presented to top register written     2 to 16               cclk cycles
command word presented to lane register written    3 to 40               cclk cycles
lane enable seen at the FIFO write side            15 ns after the write ns
close_tag reaching a tag to its records sent       200 + 8 per record    cclk cycles
                                                   (at most 128)
open window after an lclk reset is released        2 to 24               lclk cycles
=================================================  ====================  ==============

The cluster table is full for a hit when its 128 entries are certainly in
use, open or closed and not sent. A hit that may or may not find a free entry
is refused, except in the trunc_buffer run, where the hit is kept as a record
of an event that is already flagged and whose records the bench may find as
a subset.

2 Bench runs
============

The testbench (``tb/crevasse_hca_tb.sv``) runs once for each +test plusarg
and reads its case from ``tests/cases/<run>/``. The runs are listed below
with the review findings they cover (R1 to R22 from the first review of the
plan, S1 to S6 from the second). Sizes are the link words offered and the
simulated time by which every expected packet is due (end_ns).

============  ==========================================================  ==========  =======  ======  ======
run           content                                                     findings    words    end     check
                                                                                               (ns)
============  ==========================================================  ==========  =======  ======  ======
workload      every link near its full rate with clusters of 3 to 10       R22         4,821    2,600   exact
              hits, about 1.1 records per lane per bunch crossing, for
              80 crossings
backlog       every lclk at 800 ps, one word offered per cclk period for   R3          19,216   4,100   exact
              2,400 words a lane, RATE of every lane read before and
              after, R3 row pattern in every lane
idle          resets released, no word and no command                      R2, R18     0        2,200   exact
reset_cclk    core reset while a 181-record event is on the output with    R7, S3      2,123    2,500   reset
              out_ready toggling, trailers offered across the reset, a
              command in the first cycle after it, registers read back
              at their reset values, traffic from the restarted counter
reset_lclk    lane 3 link reset inside a tag with the FIFO pointers at     R7, R8, S2  1,189    3,400   exact
              13, words in the first two cycles after the release, link
              resets of an idle lane and of an idle block
reset_txclk   output reset during a 323-record event, a read executed      R7, S2      924      3,200   reset
              during the reset, an output reset of the idle block
trunc_table   200 isolated hits of one tag, a tag whose only hit meets a   R4, R5,     1,251    5,900   exact
              full table and the same tag number 256 bunches later, a      R17, S4
              64-cluster tag beside two lanes at moderate load, a
              trailer closing 100 clusters before 16 short tags, a
              300-hit cluster, a late hit while its lane still sends
trunc_buffer  one tag of 2,241 records from all lanes, then out_ready      R9          2,777    8,000   buffer
              held low while eight dense events arrive, LOST_EVENTS read
              at the end
config        back-to-back mask writes with readback, masked pixels,       R2, R19     1,002    3,800   exact
              column and row limits, a mask entry and lane enable
              changed in traffic, a disabled lane and a silent lane,
              every register, unknown opcode, unit and address
tags          counter wrap-around, lanes starting at different tags,       R2, R8,     370      2,500   exact
              broken row and column order, a tag jump, a trailer lost to   R14, S1
              a link reset, all lanes in one tag at the same pixels, open
              clusters of T closed by time beside a closed record of T+1,
              a late hit after its event
patterns      hits in consecutive cycles (lclk at 850 ps): every field     R1, R6,     261      900     exact
              at its maximum, row ends of the label words, merged label    R20, S6
              reuse, four hits each touching a cluster above, V, U,
              diagonal and staircase merges
backpressure  moderate traffic with out_ready toggling at random           none        1,342    3,200   exact
============  ==========================================================  ==========  =======  ======  ======

The wake assertion of R15 and the hits_per_cycle figure are the bench's own.
After end_ns the bench waits until no packet has arrived for 2,000 cclk
cycles, so each run lasts about 1.8 us longer than its end_ns.

3 Checking
==========

The bench checks the framing of every packet (kind, payload count, trailer
tag or id, CRC-32 and pad word) and matches replies in order and events in
tag order against ``expect.txt``. The check mode of the run decides what may
differ, as shown below.

======  ==================================================================================
mode    what may differ from the expected packets
======  ==================================================================================
exact   nothing. Every event is present with its lane_trunc, buffer_trunc 0, lost count 0
        and its records as a multiset.
buffer  an event may be missing, when the headers' lost counts and LOST_EVENTS read at
        the end add up to the number missing, or may have buffer_trunc set with a subset
        of its records.
reset   an event marked optional may be missing, aborted or flagged. Lost counts are not
        checked.
======  ==================================================================================

An event is marked optional when it may be on its way out, or not yet built,
at a core reset, or when it may be in the output FIFO at an output reset. A
reply payload of ``*`` is not predicted (RATE, BUNCH, and the payload of a
reply with status 1 or 2).

4 Case files
============

The case files are written by ``model/gen_cases.py`` from fixed seeds, and
each file names its generator in its first line. The generator builds the
stimulus, writes it, runs the model on the written files and writes
``expect.txt`` and ``run.txt``. The cases are regenerated and compared with
the committed ones by the commands below.

.. code-block:: sh

   make cases          # rewrite tests/cases
   make cases-check    # regenerate into build/cases-check and compare
   make model-test     # hand-worked checks of the model (pytest)

The generator writes only the keys and files that the bench reads, and every
number in them is hexadecimal unless its key names a unit or a cycle.
