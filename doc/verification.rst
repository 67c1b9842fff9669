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
out_ready falling to the last buffer word freed   up to 60            ns
================================================  ==================  ==================

The cluster table is full for a hit when its 128 entries are certainly in
use. A closed record holds its entry at least until close_tag reaches its
tag, and an entry absorbed by a merge may stay in use until its survivor has
left, because the fold has no fixed cycle. A hit that may or may not find a
free entry is refused in every run.

Tags are numbered absolutely in the model. The tag in progress ends at the
first instant at which close_tag reaches it, by time or by a write, however
long the link then stays quiet and even if a later write moves close_tag
back. A write of BUNCH or CLOSE_LATENCY that moves close_tag back is
accepted only while no event is live.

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
reset_cclk    core reset while a 180-record event is frozen on out_*       R7, S3      1,970   5,600   reset
              after a few words (completed with an abort trailer),
              trailers offered across the reset, in lanes 0, 4 and 6
              only inside it, so that their restarted traffic carries
              the loss mark (section 6), a loss mark pending in lane 3
              from a word dropped while disabled, a command in the
              first cycle after the reset, registers read back at
              their reset values, traffic from the restarted counter,
              then a second core reset two cycles after a release, with
              a command in the first cycle after it and traffic again
reset_lclk    lane 3 link reset inside a tag with the FIFO pointers at     R7, R8, S2  1,189   3,500   exact
              13, words in the first two cycles after the release, link
              resets of an idle lane and of an idle block, words offered
              in the last lclk cycle before the power-up release
reset_txclk   output reset while a 320-record event is frozen on out_*     R7, S2      830     5,000   reset
              after a few words (sent again whole), with no other traffic
              for ten bunches before it so that no earlier event stands
              in front, a read executed during the reset, an output reset
              of the idle block
trunc_table   200 isolated hits of one tag, a tag whose only hit meets a   R4, R5,     2,162   11,300  exact
              full table and the same tag number 256 bunches later, a      R17, S4
              64-cluster tag beside two lanes at moderate load, a
              trailer closing 100 clusters before 16 short tags, a
              300-hit cluster, a late hit while its lane still sends
              a tag that holds an alias pair, a late hit in report
              slot 124 after slot 126 was reported (section 6), then
              the flags ahead of a lagging scan below
trunc_buffer  out_ready held low while nine events of 400 records arrive,  R9          3,700   13,100  buffer
              so five fill the 1,024 buffer words, the sixth is cut
              (buffer_trunc) and three are lost, then two small events
              carry the lost count and LOST_EVENTS is read
config        back-to-back mask writes with readback, masked pixels,       R2, R19     3,498   13,300  exact
              column and row limits, a mask entry and lane enable
              changed in traffic, a disabled lane and a silent lane,
              every register, writes to read-only registers, unknown
              opcode, unit and address, and their order of checking,
              writes whose data word comes 3 to 9 cycles after the
              header,
              then in every lane COLS, ROWS and all 16 mask entries
              written back at their reset values, ROWS read back, COLS
              written again, and hits on each masked pixel and on every
              pixel one bit away from it
tags          counter wrap-around, lanes starting at different tags,       R2, R8,     818     20,800  exact
              broken row and column order, a tag jump, a trailer lost to   R14, S1
              a link reset, all lanes in one tag at the same pixels, open
              clusters of T closed by time beside a closed record of T+1,
              a late hit after its event, close_tag moved back on a quiet
              block by CLOSE_LATENCY and by BUNCH over tags that the
              builder has finished, then CLOSE_LATENCY at 127 with
              truncation reports about 124 tags ahead of each lane's scan,
              then the quiet spells below
patterns      hits in consecutive cycles (lclk at 850 ps): every field     R1, R6,     11,109  9,300   exact
              at its maximum, row ends of the label words, merged label    R20, S6
              reuse, four hits each touching a cluster above, V, U,
              diagonal and staircase merges, then in every lane a new
              window beside the last hit of the previous one, the comb
              merge, the arch units and the repeated link reset below
backpressure  moderate traffic with out_ready toggling at random           none        1,342   3,200   exact
============  ===========================================================  ==========  ======  ======  ======

Every feature that sits in the lane is exercised in all eight lanes,
because a fault can sit in one lane copy alone. The patterns run sends
the following to every lane, at 850 ps per lclk and one word every two
cycles unless stated.

* Comb merge. A row of 128 isolated hits fills the cluster table, and
  the next row merges them all into one cluster, so every label from 1
  to 127 is absorbed and folded at readout. The eight hits on each side
  of the row change are sent in consecutive cycles, which leaves six
  label words in the tail of the label memories.
* Arch units. Each unit holds an arch K, a cluster L left of its left
  foot and a cluster N between its feet. A hit below L and the left foot
  absorbs K, and a later hit below N and the right foot reads K's label
  as the second of two upper runs while K is aliased. A chain in the
  last row absorbs every L, which moves the aliases of K and N once
  more. The units run twice, after 0 and after 43 isolated fill
  clusters, so that labels over the whole table take each role. The row
  below the feet is sent at one word every four cycles, so that each
  absorption has reached the alias table before the next lookup.
* Repeated link reset. A link reset of 40 cycles is released for one
  lclk edge and asserted again for 4.4 cycles. The second reset meets
  the read side's acknowledgement of the first and ends before it has
  fallen, so the write side leaves reset in the arm state. One tag of
  three hits follows the open window, and LINK_LOSS reads 1 in every lane.

The second core reset of reset_cclk does the same on the read side of
every link FIFO. It falls two cycles after the first is released and is
held for five cycles, which is shorter than the round trip of the write
side's acknowledgement at 3.125 ns per lclk cycle.

The masked pixels of the config run are chosen so that every bit of the
column and of the row is 0 in some entries and 1 in others, and no two
pixels are one bit apart.

The tags run ends with quiet spells. Each lane leaves a tag T in progress
with two hits, loses its trailer in a link reset (lane 7 leaves it out) and
stays quiet until close_tag is 127, 128, 129, 130, 255, 256, 300 or 200
bunches past T. A hit of close_tag + 4 and its trailer follow. Then a BUNCH
write moves close_tag 100 bunches past T while T's cluster is open (lane 0),
and a CLOSE_LATENCY write from 127 to 8 moves it 119 bunches past T while
T's hits lie below the column limit, so that the region is stopped
(lane 1). The run lasts until close_tag has passed T + 256 in every lane,
because a tag in progress that is compared in 8 bits would come back there
as a report of the tag 256 later.

The trunc_table run ends with CLOSE_LATENCY at 127 and 100 isolated
clusters of one tag A in every lane, which keep each lane's scan at A for
10 to 32 bunches after close_tag has passed it. While close_tag is A + 2 to
A + 9, each lane sends a hit of the bunch counter's tag, 127 ahead of
close_tag, and ends that tag with a lower row (even lanes) or with a hit of
another tag (odd lanes). Every such tag must arrive with lane_trunc set.

The lane bench ``tb/unit/hca_lane_tags_tb.sv`` drives one lane at its
pins, with a region gate built like the top's and close_tag stepped every
28 cclk cycles, and resets the lane before each case. ``make unit-tags``
(``tb/unit/tags.mk``) compiles it with Icarus and fails on any error, and
``make unit-tags-assert`` runs it under Verilator with the RTL's assertions
on, because Icarus skips concurrent assertions. ``make unit-tags-reach`` runs
one more case, a scan 65 bunches behind close_tag and a flag 192 beyond it,
and passes only when the assertion far_reach fires. Lags up to 64 leave it
quiet. Its cases are listed below. Tags are compared by their offset from close_tag.

============  ====================================================  ========================================
case          stimulus                                              checked
============  ====================================================  ========================================
quiet spell   tag T = close_tag + 4 gets two hits and loses its     no report of T, one report of the marked
              trailer in a link reset of 6 cycles, and the link     hit's tag (none without the reset), both
              stays quiet until close_tag is 127, 128, 129, 130,    records, the region stopped during the
              255, 256 or 300 bunches past T. Then a hit of         spell
              close_tag + 4 and its trailer follow. The same with
              200 bunches and the trailer left out
jump          a spell of 130 bunches of which 100 come in one step  as for the quiet spell
              of close_tag while T's cluster is open, or 119 while
              T's hits lie below the column limit
far flag      clu_ready low, 128 clusters of tag A, and close_tag   one report of close_tag + 127 while
              at A + 2 to A + 7 or at A + 63. Then two hits of      done_tag is short of it, every record
              close_tag + 127 meet the full table. The same with    of A
              100 clusters, and a hit of close_tag + 127 followed
              by a hit of another tag
============  ====================================================  ========================================

Three more unit benches cover the reset crossings and the top's truncation
window. Each runs on four seeds and must print UNIT PASS, and ``make unit``
runs them with the lane bench above, also in CI. A synchronizer instance can
resolve a cycle late through the STAGES parameter of hca_sync, set by
defparam in a bench, which is a legal outcome of two independent flop pairs.

==========================  =======================================  =========================================
bench (target)              stimulus                                 checked
==========================  =======================================  =========================================
hca_link_fifo_reset_tb      rd_request's synchronizer a cycle late,  a pointer seen through a live synchronizer
(unit-reset)                12 idle and 6 busy core resets with the  never moves back or past the pointer it
                            read pointer off 0, lclk resets of 4 to  copies, RATE's two fields equal
                            8 cycles on a stopped lane, then a hit
                            and a trailer
hca_event_path_reset_tb     write_req's synchronizer a cycle late,   no word after a core reset but the rest
(unit-reset)                10 core resets with the output FIFO      of a started packet, out_valid low and no
                            drained and its pointer off a multiple   word counted as sent at every edge of a
                            of 16, 4 in mid-packet, 14 txclk resets  txclk reset, no packet lost
                            with out_ready high (mid-payload,
                            before the trailer and the pad, FIFO
                            full)
hca_event_path_flags_tb     the builder's cursor held on a long      lane_trunc on the event of every reported
(unit-flags)                event while close_tag runs 1 to 127      live tag up to close_tag + 127 (cursor +
                            bunches ahead, reports of cursor + 127,  127 and + 128 among them), none from a
                            cursor + 128, close_tag + 127 and of     finished tag on the event 256 later, every
                            finished tags                            packet decoded with its CRC
hca_event_path_tb           events, replies and txclk resets in      out_valid falls between edges only with
(unit-event-path,           random order                             txclk_rst_n, an offered word is withdrawn
Verilator)                                                           only in a txclk reset
==========================  =======================================  =========================================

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
        the end add up to the number missing. An event listed as lost must be missing.
        An event with buffer_trunc set may hold a subset of its records. Every other
        event is checked as in exact, apart from its lost count.
reset   an event marked optional may be missing, aborted or flagged. Lost counts are not
        checked.
======  ==================================================================================

An event is marked optional when it may be on its way out, or not yet built,
at a core reset, or when it may be in the output FIFO at an output reset. A
reply payload of ``*`` is not predicted (RATE and a read of BUNCH). Replies
with status 1, 2 or 3 carry payload zero.

An event is listed as lost (``lost TAG`` in ``expect.txt``) when the packet
buffer was certainly full as it started. No packet is sent while out_ready is
low, so no buffer word is freed from 60 ns after its fall until it rises.
Once an event that started in that time cannot have all its words, the buffer
is full or one word short of full. Every later event with records whose
readable interval ends before out_ready rises then cannot reserve its first
and last words (sections 10 and 11 of the interface specification). In the
trunc_buffer run this holds for the first of the three lost events. The model
does not predict the other two, because out_ready may rise before they start.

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

The bench was built with Verilator from the RTL of commit 271e512, with
the flags that sign-off uses, and every run was given +period_ns=0.892857.
Every run passes, and the twelve runs take 3.8 s of wall time together, one
after another, with the bench that ``signoff run --only bench`` built. The
results are listed below.

============  ======  ========  ================================================================
run           result  wall (s)  figure or note
============  ======  ========  ================================================================
workload      pass    0.21
backlog       pass    0.43      hits_per_cycle 1.0000, LOST_HITS unchanged in every lane
idle          pass    0.04
reset_cclk    pass    0.21      the frozen packet is completed with an abort trailer
reset_lclk    pass    0.15
reset_txclk   pass    0.17      the 320-record packet is cut after 6 words and sent again whole
trunc_table   pass    0.47      lane_trunc on the eight tags flagged 127 ahead of close_tag
trunc_buffer  pass    0.45      five events whole, one with buffer_trunc, three lost and counted
config        pass    0.42
tags          pass    0.51      no report of a tag in progress after any quiet spell
patterns      pass    0.66      LINK_LOSS reads 1 in every lane after the repeated link reset
backpressure  pass    0.12
============  ======  ========  ================================================================

The lane bench passes its 24 cases (183 checks) on the same RTL. It
simulates 62.6 us in 43 s of wall time with Icarus.

6 Mutants
=========

The mutant check of sign-off draws 30 mutants over all modules and 20 in
control logic, each in one lane copy or in the top. Its results on the same
RTL, before and after the case changes of section 2, are listed
below.

=======  ============  ============  =====
draw     before        after         bar
=======  ============  ============  =====
all      22 of 30      28 of 30      26
control  16 of 20      19 of 20      14
=======  ============  ============  =====

The mutants that the earlier cases missed, and the run that now catches
each, are listed below.

======  ====================================================  ============  =========
number  mutant                                                 caught by     result
======  ====================================================  ============  =========
1       lane 7, free decoder of the alias table, one entry     patterns      caught
7       lane 2, sixth tail word of the label memories kept     patterns      caught
        only while pushed
13      lane 5, one scan bit lost in the report range check    tags          caught
17      lane 0, one absorbed entry never found at readout      patterns      caught
18      packet end flag of the buffer reader stuck at 1        reset_txclk   caught
21      lane 7, one row bit of one mask compare stuck at 0     config        caught
93      lane 7, a new window in the last row not stepped       patterns      caught
103     lane 2, mask entry 1 written by every write whose      config        caught
        address has 1 in its low six bits
108     lane 6, one alias not moved when its target is         patterns      caught
        absorbed
3       lane 4, region request of the reset stretch stuck at   none          survives
        0
12      lane 6, alias lookup of the second upper run, one      none          survives
        entry pair swapped
95      buffer room flag held at its reset value               none          survives
======  ====================================================  ============  =========

Mutant 3 cannot be seen at the outputs. The region control at the top
holds every regional gate open from the third cclk edge of a core reset
until two cycles after its release, and the lane synchronizes the same
reset on the same clock, so the lane's own request during the reset
stretch changes no clock edge.

Mutant 12 makes a lookup of label 66 return the target of label 67. The
arch units read label 66 while it is aliased, but the target left in
entry 67 by the earlier unit run names a fill cluster that is already
closed. That record leaves first and frees its entry, so the wrong merge
changes no record. The alias pair of the trunc_table run, described below,
now catches it.

Mutant 95 lets one more word into a full packet buffer. The word that it
overwrites is the head of the oldest packet, which the output FIFO already
holds, so it would show only after an output reset while the buffer is
full.

The check was run again at both levels on the RTL of commit 46e5282, once
with the cases of section 7 and once with the cases before them. Both case
sets give the results below, with the same survivors. The draw is not the
one of the tables above, so its numbers differ from theirs. The top was
then run on the RTL of commit 61b9f1f, whose draw differs again, before and
after the case changes described below. The last row is the run of
``signoff run signoff/crevasse_hca.toml --only lock,design,bench,coverage,mutants -j 4``
on that commit with the changed model, bench and cases. Its bench and
coverage checks passed (lines 100%, branches 98.87%), and the mutant check
took 907 s.

The last two rows are the lane level on the RTL of commit 4bce647, first
with that commit's cases
(``signoff run signoff/hca_lane.toml --only lock,design,bench,coverage,mutants,gatesim -j 4``)
and then with the lane changes described at the end of this section
(``signoff run signoff/hca_lane.toml --only lock,design,bench,coverage,mutants -j 4``).
Both runs drew the same mutants. In the second run the bench and coverage
checks passed (lines 100% of 692, branches 98.71% of 310), and the mutant
check took 426 s. With the same changes,
``signoff run signoff/crevasse_hca.toml --only lock,design,bench,coverage -j 4``
passed its bench and coverage checks at the top (lines 100% of 1,203,
branches 98.87% of 622). The top's mutants were not run again.

=====  =======  ==============  ========  ========  ===========================
level  RTL      cases           all       control   survivors
=====  =======  ==============  ========  ========  ===========================
top    46e5282  section 7       28 of 30  18 of 20  3, 12, 92, 97
lane   46e5282  section 7       26 of 30  17 of 20  4, 5, 13, 15, 90, 98, 103
top    61b9f1f  section 7       26 of 30  18 of 20  3, 12, 17, 28, 92, 97
top    61b9f1f  changed below   28 of 30  19 of 20  3, 28, 92
lane   4bce647  of 4bce647      26 of 30  17 of 20  3, 6, 13, 15, 90, 98, 103
lane   4bce647  lane changes    28 of 30  19 of 20  13, 15, 98
=====  =======  ==============  ========  ========  ===========================

The top survivors of commit 61b9f1f, and what was found for each, are listed
below. Every one was also applied by hand to a copy of the RTL, and the
twelve runs were made on that copy. The changed run failed on each copy with
a mutant that the table marks as caught, and every run passed on the RTL
as it is.

======  =============================================  ==================  ============
number  mutant                                         finding             caught by
======  =============================================  ==================  ============
3       lane 4, region request of the reset stretch    equivalent at the   none
        stuck at 0                                     ports
12      lane 6, lookup of label 66 as the second       record changed      trunc_table
        upper run returns the alias of entry 67
17      lane 1, report slot 3 judged against the scan  report tag changed  trunc_table
        the wrong way
28      packet reader's term of the buffer region's    packet delayed      none
        request inverted
92      lane 4, region request of the reset stretch    clock runs longer   none
        inverted
97      buffer room flag of 1,022 words held at 1      event not lost      trunc_buffer
======  =============================================  ==================  ============

Mutant 12 is caught by an alias pair in lane 6 of trunc_table. The lane's
late-hit tag now opens with 66 isolated fill clusters, so the arch K of the
pair takes entry 66 and a cluster M beside it entry 67 when free entries are
taken in order. In the row of K's feet, M is absorbed into a separate open
cluster Z, and the hit below N and K's right foot then reads K's label as
its second upper run while K is aliased. The mutant resolves that label to
Z and joins the pair's two clusters, so the event misses a record.

Mutant 17 is caught in lane 1 of trunc_table, whose full table and dropped
hit now flag tags 2 and 3 while the lane's scan stands at tag 2 or below.
The mutant reports slot 3 as one turn of 128 past the scan, so tag 0x83 is
reported instead of tag 3, and the zero-record event of tag 3 is missing.

Mutant 97 lets an event or a reply start with fewer than two free buffer
words. In trunc_buffer the three events after the cut one started in a
full buffer and were written with two records and buffer_trunc set, over
the first words of the oldest packet, which the output FIFO already held.
The buffer check allowed both outcomes. The model now lists an event as
lost when the buffer was certainly full as it started (section 3), which
holds for event 0x6a, and the run fails when that event arrives.

Mutant 3 cannot be seen at the ports, as explained above. The interface
specification (section 12, cclk_rst_n) holds every regional clock gate open
during a core reset, and the stretch requests the region only from the
lane's synchronized reset until a regional edge has taken its release.

Mutant 92 makes lane 4 request its region in every cycle outside a core
reset, so lane 4, and with it the merge and buffer regions, never stop. The
interface specification bounds only the opening of a stopped region
(section 9, "A region that was stopped opens within five cclk cycles after
its FIFO goes non-empty") and never requires a region to stop. RATE counts
only while the regional clock runs (section 7), and on a running clock a
waiting word is taken in the same cycle, so lane 4 reads 2,400 words taken
in 2,400 waiting cycles in the backlog run with and without the mutant. The
mutant shows only in idle power, which scripts/idle_power measures on the
netlist and not in the bench.

Mutant 28 holds the buffer region open while the packet reader is idle and
lets it stop while the reader alone has work. A packet committed on an
otherwise idle block with an empty output FIFO then waits until a command,
a link word or the builder's next cursor step opens the region. In the
workload run the last event left at 3,916 ns instead of 2,301 ns. Sections
10 and 11 of the interface specification fix the order of packets and the
earliest point at which an event becomes readable ("An event becomes
readable only when its header is written, after the root's done tag has
reached its tag"), but they set no time by which a packet must leave. No
check that follows them can fail the delay, and every run passes with the
mutant because a later command, word or cursor step ends the wait before
the run's end. A bound on the time from the root's done tag reaching a tag
to its header on out_*, while out_ready is high and no earlier packet
waits, would make it observable, and that bound would belong in the
specification.

The lane survivors of commit 4bce647, and what was found for each, are
listed below. Each was applied by hand to a copy of the RTL, in every lane
as the lane level applies it, and the twelve runs were made on that copy
with the changed cases. Only the run that the table names failed, that run
passed on the same copy with the cases of 4bce647, and every run passed on
the RTL as it is.

======  =============================================  ==================  ============
number  mutant                                         finding             caught by
======  =============================================  ==================  ============
3       report check of a drop in slot 124 or 125      flag lost           trunc_table
        reads the reported bit two slots above
6       target compare of alias entry 127 inverted     member never        patterns
                                                       folded
13      clusterer's term of region_req stuck at 1      clock runs longer   none
15      region request of the reset stretch stuck at   equivalent at the   none
        0                                              ports
90      highest row of ROWS loaded in every cycle      register changed    config
        without a write                                by a read
98      a hit whose upper run is that of the hit       records delayed     none
        ahead reads the cluster table
103     read side's arm state set in every core reset  loss mark lost      reset_cclk
======  =============================================  ==================  ============

Lane mutant 3 is caught in lane 2 of trunc_table. A drop, of a late hit or
for a full table, becomes a flag only while the reported bit of its tag is
clear, and for tags in slots 124 and 125 the mutant reads the bit of the
slot two above. The drop is then lost while the tag two later has been
reported and is still live. After its 64-cluster tag, lane 2 now receives 56
isolated hits of tag 0xfc (slot 124) without a trailer. Once close_tag has
reached 0xfc, two hits of tag 0xfe follow in falling row order, which flag
0xfe (section 4, step 3, of the interface specification), and then a late
hit of 0xfc while the lane still sends that tag's records. Step 6 flags
0xfc, and with the mutant the event of 0xfc arrived with lane_trunc 0.

Lane mutant 6 inverts the target compare of alias entry 127, which the
readout also uses to find the members of a survivor. The comb merge of the
patterns run now fills the cluster table with 128 clusters, so entry 127 is
absorbed in every lane when free entries are taken in order. With the mutant
the absorbed entry is never found, folded or freed, and the lane holds the
comb's tag. The comb's event arrived at 7,979 ns instead of 1,707 ns, with a
lost count of 8 in its header.

Lane mutant 90 loads the highest row of ROWS from the access register in
every cycle in which that register holds address 0x02 without a write. A
write then lands one cycle late, and a read of ROWS copies bits 24:16 of the
data word that came with the read, which is the data of the command unit's
last write. A read must leave a register as it is, and a write applies to
every word taken after its cfg_done cycle (section 7). In the config run
every lane now reads ROWS back after the mask writes that end its
write-back, so the mutant sets the highest row to 417, the row of the last
mask entry written, and the hits that follow in higher rows were dropped.
The first mismatch was event 0xd3, with 17 of its 30 records.

Top mutant 105, drawn by the top's next run, lets every write to lane 2
also write the mask entry named by the low six bits of its address, and the
mask writes that followed COLS and ROWS hid it. Every lane now writes COLS
again after the ROWS read, which with the mutant unmasks pixel 1 of lane 2,
so the config run failed at event 0x19, and lane mutant 90 still failed it
at event 0xd5.

Lane mutant 103 sets the read side's arm state at every regional edge of a
core reset. After the release the read side then drops its request, waits
for the write side's acknowledgement to fall and requests again. The second
request holds the write side once more and withdraws the pending drop mark,
as a new core reset would. The earlier analysis looked only at words in the
open window after the release. But section 9 marks "the first word taken
after an lclk reset, or after a word dropped while lclk_rst_n was high", and
a core reset clears only "the marks that are pending when it is asserted".
In reset_cclk, lanes 0, 4 and 6 now offer their trailers only inside the
first core reset, so the last of them is dropped and nothing follows until
the restarted traffic, whose first hit must carry the mark and flag its tag.
LINK_LOSS of lane 0 is read after that traffic and must be 1. With the
mutant, event 0x08 arrived with lane_trunc 0.

Lane mutant 13 holds region_req of every lane high in every cycle, as top
mutant 92 does in lane 4, so no lane region stops, and neither do the
merge and buffer regions. Section 9 bounds only the opening of a stopped
region ("A region that was stopped opens within five cclk cycles after its
FIFO goes non-empty"), and no section requires a region to stop. RATE counts
only while the regional clock runs (section 7), and a word that waits on a
running clock is taken in the same cycle, so the 18 RATE reads of the twelve
runs returned the same values with and without the mutant. Over the twelve
runs 31 packets left up to 6.3 ns earlier, one reply left 31 ns later behind
an event that overtook it, and 29 events of backlog held their records in
another order. Sections 5, 6 and 10 leave these orders free and set no time
by which a packet must leave. The mutant shows only in idle power.

Lane mutant 15 is top mutant 3 in every lane, and it cannot be seen at the
ports for the reason given above. The top's region control holds every
lane gate open from the core reset until two cycles after its release
(section 12, "every regional clock gate is held open"), which covers the
stretch's request. The read side's own reset request, a term of region_req
as well, is high from the first regional edge of the reset until the edge
after the release. All 916 packets of the twelve runs left at the same
times with the same contents with and without the mutant.

Lane mutant 98 lets a hit whose upper run is the one of the hit just ahead
read the cluster table. S7 takes that cluster from the window register and
never uses the data, but the read takes the cycle from the readout, which
uses only read cycles that hits leave free. Records then leave later and in
another order within their tag. In backlog 72 packets left up to 20 ns later
and 4 up to 23 ns earlier, and 54 events held their records in another
order. The other eleven runs were unchanged. Section 5 sets only the
earliest time at which a record may leave ("A closed cluster's record is
sent once, and not before close_tag has reached its tag") and leaves the
order within a tag free. No section bounds the time by which a record must
leave or its entry be freed, so whether a later hit finds the table full, or
a late hit is flagged, depends on that open time, and the model refuses
every case whose outcome does. The throughput of section 13 counts only
words taken from the link FIFO, and hits_per_cycle stays 1.0000. A bound on
the readout time in the specification would be needed to make the mutant
observable.

7 Coverage
==========

The coverage check of sign-off counts the lines and branches of the RTL
that the twelve runs reach, with every copy of a module counted as one.
The lane level counts only the copy dut.u_lane0, so every lane feature is
also sent to lane 0. Both levels must reach 90% of lines and 90% of
branches. The check runs in CI, in the same sign-off commands as the
mutants (``make ci-top-signoff`` and ``make ci-lane-signoff``). Run at
``-j 3``, it lengthened the top's command from 21.3 to 22.6 minutes and the
lane's from 13.9 to 15.0 minutes.

The runs before the changes of section 2 left three groups of branches
unreached, which the following cases now reach:

* config. Three writes present their data word 5, 9 and 3 cycles after the
  header, so the command unit waits in its data state. Their replies and
  the readback of SCRATCH and of lane 5 COLS are checked.
* reset_cclk. The second core reset meets the write side's stale
  acknowledgement in every link FIFO, so the read side waits in its arm
  state and leaves reset in it.
* patterns. The repeated link reset does the same on the write side of
  every link FIFO.

Each case was also run against a copy of the RTL with its branch broken
(the arm state never left, or the data state left without a transfer).
The changed run failed each time, and the cases before the change passed
on the same copy. The figures below were measured with ``signoff run
signoff/<level>.toml --only coverage -j 3``.

=====  ===============================  ==============================  =========
level  lines, before / after            branches, before / after        check (s)
=====  ===============================  ==============================  =========
top    99.49 % / 100 % of 1,176         98.67 % / 99.17 % of 602        91
lane   99.12 % / 100 % of 684           98.68 % / 99.34 % of 302        80
=====  ===============================  ==============================  =========

No exclusion is configured. The branches that no run reaches are listed
below, and each of them can be reached at the ports.

=========================  ======================================  ==========================================
place                      branch                                  reason it is not reached
=========================  ======================================  ==========================================
hca_clock_mux.v:12         scan_mode selects sclk                  scan_mode is 0 in function, and scan shift
                                                                   is simulated on the netlists
                                                                   (scripts/scan_shift)
hca_reset_sync.v:23        scan_mode bypasses the synchronizer     as above
hca_region_reset.v:30      scan_mode bypasses the region reset     as above
hca_event_path.v:194       scan_mode bypasses the txclk reset      as above
hca_packet_builder.v:338   lost count saturates at 0xffff          needs 65,536 lost events with no event
                                                                   header between them, about 1.6 ms of
                                                                   simulated time at one event per bunch
                                                                   crossing
=========================  ======================================  ==========================================

The lane level misses the second and third of these. A run of 1.6 ms
would take minutes, while all runs together must stay under 40 s.
