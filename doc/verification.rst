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

================================================  ==================  ==================
delay                                             interval            unit
================================================  ==================  ==================
link word sampled to word handled by the lane     1 to 20             cclk cycles
link word sampled to word read from the FIFO      up to 8             cclk cycles
cclk reset released to bunch counter at 0         1 to 7              cclk cycles
command word presented to top register written    2 to 16             cclk cycles
command word presented to lane register written   3 to 40             cclk cycles
lane enable seen at the FIFO write side           up to 15            ns after the write
close_tag reaching a tag to its records sent      200 + 8 per record  cclk cycles
                                                  (at most 128)
close_tag reaching a tag to its event readable    2 to 200 + 3 per    cclk cycles
                                                  record
open window after an lclk reset is released       2 to 24             lclk cycles
open window after a cclk reset alone is released  24 + 40             lclk + cclk cycles
================================================  ==================  ==================

The cluster table is full for a hit when its 128 entries are certainly in
use. A closed record holds its entry at least until close_tag reaches its
tag, and an entry absorbed by a merge may stay in use until its survivor has
left, because the fold has no fixed cycle. A hit that may or may not find a
free entry is refused in every run.

Tags are numbered absolutely in the model. A lane that keeps a tag in
progress for 128 bunches or more without a word would compare it in 8 bits
as ahead of close_tag again, so such a stimulus is refused, and every case
ends its tags with a trailer where that can happen. A write of BUNCH or
CLOSE_LATENCY that moves close_tag back is accepted only while no event is
live.

2 Bench runs
============

The testbench (``tb/crevasse_hca_tb.sv``) runs once for each +test plusarg
and reads its case from ``tests/cases/<run>/``. The runs are listed below
with the review findings they cover (R1 to R22 from the first review of the
plan, S1 to S6 from the second). Sizes are the link words offered and the
simulated time by which every expected packet is due (end_ns).

============  ===========================================================  ==========  ======  ======  ======
run           content                                                      findings    words   end     check
                                                                                               (ns)
============  ===========================================================  ==========  ======  ======  ======
workload      every link near its full rate with clusters of 3 to 10       R22         4,821   3,300   exact
              hits, about 1.1 records per lane per bunch crossing, for
              80 crossings
backlog       every lclk at 800 ps, one word offered per cclk period for   R3          19,216  6,100   exact
              2,400 words a lane, RATE and LOST_HITS of every lane read
              before and after, R3 row pattern in every lane
idle          resets released, no word and no command                      R2, R18     0       2,000   exact
reset_cclk    core reset while a 180-record event is frozen on out_*       R7, S3      1,599   3,600   reset
              after a few words (completed with an abort trailer),
              trailers offered across the reset, a loss mark pending in
              lane 3 from a word dropped while disabled, a command in
              the first cycle after the reset, registers read back at
              their reset values, traffic from the restarted counter
reset_lclk    lane 3 link reset inside a tag with the FIFO pointers at     R7, R8, S2  1,189   3,500   exact
              13, words in the first two cycles after the release, link
              resets of an idle lane and of an idle block, words offered
              in the last lclk cycle before the power-up release
reset_txclk   output reset while a 320-record event is frozen on out_*     R7, S2      924     5,000   reset
              after a few words (sent again whole), a read executed
              during the reset, an output reset of the idle block
trunc_table   200 isolated hits of one tag, a tag whose only hit meets a   R4, R5,     1,252   6,000   exact
              full table and the same tag number 256 bunches later, a      R17, S4
              64-cluster tag beside two lanes at moderate load, a
              trailer closing 100 clusters before 16 short tags, a
              300-hit cluster, a late hit while its lane still sends
trunc_buffer  out_ready held low while nine events of 400 records arrive,  R9          3,700   13,100  buffer
              so five fill the 1,024 buffer words, the sixth is cut
              (buffer_trunc) and three are lost, then two small events
              carry the lost count and LOST_EVENTS is read
config        back-to-back mask writes with readback, masked pixels,       R2, R19     1,002   4,700   exact
              column and row limits, a mask entry and lane enable
              changed in traffic, a disabled lane and a silent lane,
              every register, writes to read-only registers, unknown
              opcode, unit and address, and their order of checking
tags          counter wrap-around, lanes starting at different tags,       R2, R8,     385     4,100   exact
              broken row and column order, a tag jump, a trailer lost to   R14, S1
              a link reset, all lanes in one tag at the same pixels, open
              clusters of T closed by time beside a closed record of T+1,
              a late hit after its event, close_tag moved back on a quiet
              block by CLOSE_LATENCY and by BUNCH over tags that the
              builder has finished
patterns      hits in consecutive cycles (lclk at 850 ps): every field     R1, R6,     261     1,100   exact
              at its maximum, row ends of the label words, merged label    R20, S6
              reuse, four hits each touching a cluster above, V, U,
              diagonal and staircase merges
backpressure  moderate traffic with out_ready toggling at random           none        1,342   3,200   exact
============  ===========================================================  ==========  ======  ======  ======

The wake assertion of R15 and the hits_per_cycle figure are the bench's own.
After end_ns the bench waits until no packet has arrived for 2,000 cclk
cycles, so each run lasts about 1.8 us longer than its end_ns. The end_ns of
a run is the later of the model's nominal finish and the latest arrival that
its intervals allow, because the watchdog leaves only about 100 cclk cycles
for a packet that arrives after end_ns in a short run.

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
        the end add up to the number missing. An event with buffer_trunc set may hold a
        subset of its records. Every other event is checked as in exact, apart from its
        lost count.
reset   an event marked optional may be missing, aborted or flagged. Lost counts are not
        checked.
======  ==================================================================================

An event is marked optional when it may be on its way out, or not yet built,
at a core reset, or when it may be in the output FIFO at an output reset. A
reply payload of ``*`` is not predicted (RATE and a read of BUNCH). Replies
with status 1, 2 or 3 carry payload zero.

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

5 Results on the RTL
====================

The bench was built with Verilator from the RTL of the work tree, with the
flags that sign-off uses, and every run was given +period_ns=0.892857. The
results are listed below.

============  ======  ====================================================================
run           result  first mismatch or figure
============  ======  ====================================================================
workload      pass
backlog       pass    hits_per_cycle 1.0000, LOST_HITS unchanged in every lane
idle          pass
reset_cclk    fail    event 08 lane_trunc 1, expected 0 (tag 8 after the reset)
reset_lclk    fail    LINK_LOSS of lane 0 reads 2, expected 1
reset_txclk   pass    one packet cut on out_* and sent again whole
trunc_table   pass
trunc_buffer  pass    five events whole, one with buffer_trunc (36 of 400 records), three
                      lost and counted in the next header
config        pass
tags          pass
patterns      pass
backpressure  pass
============  ======  ====================================================================

The reset_cclk failure is a fault of the link FIFO (hca_link_fifo). Lane 3
drops a word while it is disabled and takes no word before the core reset,
so the core reset must withdraw that pending mark. The write side keeps its
drop mark through the reset, because only a take or a link reset clears it,
and the first hit after the reset is marked. That hit flags tag 8, and
LINK_LOSS of lane 3 reads 1 where 0 is expected. With the dropped word
removed from the stimulus the run passes, and the packet frozen on out_* is
completed with an abort trailer.

The reset_lclk failure is a second fault of the same register. Lanes 0 to 2
offer a word in the last lclk cycle before the power-up release. The drop of
a word sets the drop mark even while the synchronized link reset is still
low, and the reset clears the mark again only in a later cycle, which the
release takes away. The overlapping core reset has withdrawn the reset's
own mark, so LINK_LOSS must stay at the count of the later link resets. With
the three words offered one cycle earlier the run passes.
