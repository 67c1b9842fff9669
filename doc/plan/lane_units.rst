.. ==========================================================================
.. lane_units.rst  lane units, pipelines and memory port rules
.. ==========================================================================

3.2 Link input and FIFO
-----------------------

link_valid is sampled at every lclk edge, while the data register, a second
input register and the FIFO storage are clocked only by a valid word. A word
waits in the second stage so that the synchronized link reset tells whether
lclk_rst_n was low when the word was offered. A two-bit tail of the
synchronized reset holds the write side for the two words after its release.

The FIFO stores 16 words of 33 bits (loss mark and link word) in lclk flops,
with 5-bit Gray pointers and two-flop synchronizers. The synchronizers into the
read side run on cclk_aon, so a stopped lane still sees a new word. The read
pointer and the output word register run on the regional cclk. A dropped word
sets the drop mark and an lclk reset the reset mark, and the next word written
carries either. A read-side reset request clears the reset mark, because the
cclk reset also restarts the decoder.

The FIFO is reset as a unit by a two-way handshake. Each side has a request
machine (run, arm and request) and an acknowledgement flop. A side in reset
raises its request and keeps its own pointer frozen, so a pointer never jumps
under a live synchronizer. The other side holds, clears its pointer and its
copy of the requesting side's pointer, and acknowledges. The read side
acknowledges on a regional edge, which proves that its pointer was cleared on a
running clock. The requesting side clears its pointer when it sees the
acknowledgement and drops its request once its reset has also ended. The other
side resumes and drops its acknowledgement when it sees the request fall. A
reset that starts while a stale acknowledgement is still high waits in the arm
state until it falls.

The write side takes a word only when its synchronized reset and reset tail are
low, its request and arm states are clear, no read-side request is seen and the
synchronized lane enable is high. The round trip of an lclk reset alone is
listed below, with every synchronizer taking one extra edge.

====  ==============================================================  ==========
step  event                                                           worst case
====  ==============================================================  ==========
1     wr_request rises, counted from the fall of lclk_rst_n           4 lclk
2     wr_request_seen rises on cclk_aon and raises region_req         3 cclk
3     the region opens, the read pointer clears and rd_ack rises      2 cclk
4     rd_ack_seen rises on lclk                                       3 lclk
5     wr_request falls and the write pointer clears, after the reset  1 lclk
6     wr_request_seen falls, the read side resumes and rd_ack falls   5 cclk
====  ==============================================================  ==========

The reset is held for at least 4 lclk cycles, so step 1 ends no later than the
rise of lclk_rst_n. The request then falls at most 4 lclk plus 5 cclk cycles
after the rise, and the reset tail clears at most 5 lclk cycles after it. A
word is taken when its second stage sees the write side free, so the first word
taken is offered at most 3 lclk plus 5 cclk cycles (14 ns) after the rise, well
inside section 9 of the interface document. The handshake needs both clocks.
With lclk stopped, a cclk reset keeps its request, and region_req, high until
lclk runs again.

3.3 Wake
--------

region_req is the OR of the terms below and leaves the lane without a register.
Only the core reset synchronizer and its stretch, the FIFO's read-side
synchronizers and this OR run on cclk_aon.

==============================  ============================================================
term                            high while
==============================  ============================================================
waiting                         the synchronized write pointer differs from the read pointer,
                                outside a hold of the read side
wr_request_seen xor rd_ack      a write-side reset request is not yet answered or released
rd_request, rd_arm              the read side's own reset handshake runs
reset stretch                   a core reset has not yet been taken by a regional edge
decoder busy                    a word, hit, end or flag is in the decoder, or close_tag has
                                reached the tag in progress
register busy                   a cfg access is in progress
clusterer busy                  the clusterer holds work (section 3.11)
==============================  ============================================================

The stretch (hca_region_reset) holds the lane's core reset until a regional
edge has taken it, so that a short reset cannot end before the gate opens. The
cclk_aon edges that open a stopped region are listed below, counted from the
lclk edge that makes the FIFO non-empty.

====  ==================================================================  ==========
edge  event                                                               worst case
====  ==================================================================  ==========
A1    the first synchronizer stage captures the new write pointer         2 cycles
A2    the second stage raises waiting and region_req                      3 cycles
A3    the region control registers the lane's enable                      4 cycles
A4    the gate passes this edge, and the read side takes the word         5 cycles
====  ==================================================================  ==========

A1 comes one cycle after the FIFO goes non-empty, or two when the first stage
resolves late, and A4 is three cycles after A1. The hop from the enable
register to the gate is budgeted in section 5.

3.4 Decoder, mask and limits
----------------------------

The decoder applies steps 1 to 5 of section 4 of the interface document. Its
pipeline is shown below, with T the regional edge at which a word is taken.

======  ====  ================================================================
stage   edge  work
======  ====  ================================================================
take    T     the word register loads the word and its loss mark
decode  T+1   lane enable, steps 1 to 4, hit fields, mask compare
output  T+2   mask drop applied, results enter the clusterer's input register
======  ====  ================================================================

Step 1 uses a registered copy of close_tag, because close_tag crosses the
spine, and the clusterer makes the late check of step 6 itself. The tag in
progress is retired at every regional edge at which close_tag has reached it,
not only when a word is taken. A stopped region would miss that edge and, 128
bunches later, read the tag as ahead again. A compare on cclk_aon of the pin
register's close_tag with the tag in progress therefore holds the decoder's
busy term high from the cycle after close_tag reaches the tag until the tag is
retired, so the region opens for it. An end (a
trailer of the tag in progress, or a break of step 3) becomes a token that
closes the window. Flag A names the tag in progress, for a break or a marked
word, and flag B a marked hit's own tag when that is another tag. A word taken
while the lane is disabled is discarded and marks the next word. When the mask
drops the first hit of a window, the next hit that passes carries the first-hit
bit.

The mask compares the word register's column and row with all MASK_ENTRIES
entries and with the limits of COLS and ROWS. The compare tree takes the whole
cycle, so its OR goes straight into a flop. MASK_ENTRIES is a parameter of
hca_lane (16 in this build), and LANE_MASK_ENTRIES in crevasse_hca must follow
it, because the command unit answers unknown lane addresses from it.

3.5 Registers and cfg timing
----------------------------

The access register samples cfg_valid, cfg_write, cfg_addr and cfg_wdata. At
the next edge the write lands, cfg_done rises and cfg_rdata is loaded with the
value now in the register, so cfg_done follows cfg_valid by two cycles. The
decoder reads the configuration one edge after the take, so every word taken at
the edge that raises cfg_done or later is decoded with the new value, as
section 7 of the interface document requires. The lane enable also crosses to
lclk through a two-flop synchronizer and stops or restarts the write side
within the four lclk cycles that section 7 allows. The access keeps region_req
high until cfg_done.

LINK_LOSS counts marked words in the decode stage. LOST_HITS counts the
clusterer's drops one cycle after stage 3. Both fields of RATE count on the
regional clock, from the FIFO's waiting and take signals.

3.6 Clusterer pipeline
----------------------

The clusterer takes one hit a cycle through ten stages. Stage 1 holds the
window (tag, row and a 4-bit epoch that advances at every change of row or
window, so later stages compare epochs instead of rows). Stage 8 holds the
cluster at hand, its entry id and a 64-bit accumulator in record layout. The
stages are listed below.

=====  ========================================================================
stage  work
=====  ========================================================================
S0     input register for a hit, an end and two flags
S1     window and epoch, close tokens (end, close_tag reaching the window's
       tag, or a step to a row that is not the next), late check, occupancy
       lookup of columns col-1, col and col+1 in both rows
S2     neighbours above from the lookup or from hits in flight, left neighbour
       from the last accepted hit, drop of a late hit or of a new cluster with
       no free entry, allocation of the ready free entry
S3     label memory read of the row above, snapshot of the forwarding sources
S4     slot select from the registered read word (labels of run A and run B)
S5     alias lookup of both labels
S6     label fix against the last merge, labels of hits in flight from the
       history of ids at hand, cluster table read
S7     table data, forwarding of the cluster at hand and the last write-back
S8     window update in one cycle (join, load or new, merge, eviction write)
S9     label write of the hit's own word
=====  ========================================================================

Run A is the run above that covers col-1 or col, and run B a separate run at
col+1. The occupancy of the previous and the current row is kept in two 512-bit
flop vectors that swap roles at each step to the next row, and an accepted hit
is marked as it leaves S3. A hit of the row above that is still in S3 to S7
will not have written its label when this hit reads in S3. S2 finds it by
column and epoch and records its distance, and S6 to S8 take its label from the
cluster at hand or one of the two ids before it. A hit whose left neighbour was
the last accepted hit, or whose run A is the one of the hit just ahead, finds
its cluster at hand and makes no table read.

A quick Yosys synthesis of the clusterer gave 30,910 cells and 5,258 flops. The
occupancy vectors, the alias targets and the entry tags take about 1,024 flops
each.

3.7 Label memories
------------------

Two fakeram_256x64 hold the labels. The row of epoch e is written to bank e[0]
and read by the hits of epoch e+1, so the reads of the row above and the writes
of the current row go to different banks. A word holds the two columns 2w and
2w+1 at address w = col[8:1], in the bits below.

=============  ====================================
word bits      content
=============  ====================================
15:0           slot of the even column
47:32          slot of the odd column
63:48, 31:16   zero
=============  ====================================

Each slot has 16 bits, laid out below.

=====  ==============================================================
bits   content
=====  ==============================================================
15     left label valid (col-1 empty, col-2 holds a hit)
14:8   left label, the entry id of the cluster at col-2
7      own label valid
6:0    own label, the entry id of the hit's cluster
=====  ==============================================================

A hit reads one slot. It reads its own column when the column above holds a
hit, and otherwise col-1 or col+1. When col-1 and col+1 above hold hits and col
does not, it reads the slot of col+1, whose left label names the run at col-1,
so one read gives both runs. A slot is complete when its own hit is written,
because its left label comes from the last accepted hit. Each accepted hit
therefore writes its word exactly once, in S9. An odd column writes the even
slot beside it from a register, so no read-modify-write is needed.

A write of row r meets a read of row r only when the first hits of row r+1
reach S3 while the last hits of row r are still in S4 to S9. Such a write is
held in a tail of six words instead of the memory. A read takes its word from
the S9 write, then from the tail (newest first), then from the memory, and the
choice is registered beside the macro's registered output. The depth is six
because the read is in S3 and the write in S9. When the first hit of row r+1 is
in S3, at most six hits of row r have not yet written, and no further hit of
row r can follow. Any hit of a later row drops the tail entries of older rows,
before the 4-bit epoch wraps. A write that meets a read of its bank for a row
two or more steps back is dropped, because no later hit reads that row.

3.8 Cluster table
-----------------

The cluster table is a fakeregfile_128x64 with one read port and one write
port. It holds 128 entries in record layout. One read and one write can be made
in every cycle, and a read of the entry written at the same edge returns the
old word. The accesses of every lane memory are listed below.

=====================  ===================================  ===================================
memory                 read                                 write
=====================  ===================================  ===================================
label bank of row r    S3, hits of row r+1 whose run A      S9, hits of row r, or the tail when
                       is not in flight                     a read of row r meets the write
cluster table          S6, a hit without its cluster at     S8, eviction of the cluster at hand
                       hand, else the readout
alias table (flops)    S5, two lookups                      one cycle after S8, a merge
=====================  ===================================  ===================================

The only table writer is the eviction in S8, at most one a cycle, when the next
hit does not join the cluster at hand or a token closes the window. A new
cluster therefore reaches the table only when it is evicted. Each hit makes at
most one table read, in S6, and the readout reads only in cycles in which no
hit reads, so the read port never has two users. The S6 read misses the
write-backs at its own edge and the next, so S7 takes the accumulator when the
label names the cluster at hand, the last write-back (a victim register) when
it names that, and the table data otherwise.

The entry states (used, open, closed, absorbed, touched in this row) and the
tags are flops. S2 allocates a free entry that stands ready in a register, with
a second one ready for back-to-back allocations.

3.9 Alias table and folds
-------------------------

A hit that joins two clusters keeps the one it can update at once (the cluster
at hand, or else run A loaded from the table) and records the other as
absorbed. The alias table is 128 flags and 128 seven-bit targets in flops. A
merge is written one cycle after S8, and every alias that named the absorbed
entry moves to the survivor in the same cycle, so a lookup never needs a second
level. Labels in flight are checked against that last merge in S5 to S8. The
target comparators also serve the readout's member search in every cycle
without a merge.

The two lookups at S5 return labels that already carry the last merge. A
second bank of 128 seven-bit comparators marks every entry whose resolved
label is the absorbed one, and each lookup selects that mark together with
the entry's alias flag and target, so the S6 label is the survivor, the
target or the label itself without a compare after the select. On the
routed lane the compare after the 128-way select had taken about 190 ps of
the S5 to S6 path.

The absorbed entry stays in the table, in use but not open. Its contents are
folded into its survivor's record at readout (bounds by minimum and maximum,
charge and count by saturating sums), so an absorbed entry holds its place
until its survivor leaves.

3.10 Closes and readout order
-----------------------------

A token closes every open cluster when it reaches S8, before the hit of the
same slot. A step to the next row closes every open cluster that the finished
row did not touch. A closed cluster stays in the table with its closed bit
until it is read out.

The scan tag is the oldest tag that the lane may still hold. The readout takes
only closed entries of the scan tag, lowest entry first, and only once
close_tag has reached the scan tag, so records leave in tag order. It reads the
survivor, then each absorbed member one a cycle, folds them, and loads the
record register that drives clu_*. It uses only read cycles that hits leave
free, two cycles a record and one more a member. Members are freed as they are
read and the survivor when its record is loaded, so an id cannot return while a
member still names it.

3.11 Done tag and truncation reports
------------------------------------

The scan tag passes one tag a cycle once close_tag has reached it and nothing
of that tag is held. A tag is held by a used entry, a pending flag or a flag
arriving for it, a hit in S2 or a drop in S3, and any readout in progress holds
the scan. The scan jumps to close_tag + 1 when the clusterer holds nothing (no
used entry, no pending or reported flag, no readout), and returns there one
cycle after close_tag moves back below it. done_tag is the scan tag less one,
and the lane shows close_tag as its done tag while the clusterer is idle. The
clusterer's busy flag registers held work, every pipeline stage, the cluster at
hand, a report and a scan that has not reached close_tag + 1.

Flags come from the decoder's flags A and B in S0 and from the drops in S3. A
flag is taken for a tag from the scan tag to close_tag + 127 that has not been
reported, which covers every live tag. A tag up to 127 beyond the scan tag
is named by its low seven bits in 128 pending and 128 reported bits. A tag
128 to 191 beyond it, which a scan that lags close_tag leaves, waits in one
of 64 ahead bits, named by its low six bits, and moves to pending when the
scan passes the tag 128 below it. The scan lags close_tag by less than 64
bunches. A lane's records leave within 200 + 8 per record cycles of close_tag
reaching their tag (at most 1,224 cycles, 44 bunches, for 128 records),
because the top drops records rather than holding them when its packet
buffer is full. No live tag therefore lies 192 or more beyond the scan tag,
and the assertion far_reach checks that in every simulation. Ahead bits
cost 64 flops where a full second turn of 128 would not fit the lane's 52%
outline. Flags are judged
against the jump of an idle lane in the same cycle. One pending tag is reported a cycle on
trunc_tag and trunc_valid, and its reported bit blocks a second report until
the scan passes the tag. The scan waits for a pending tag and for a flag of the
scan tag arriving in the same cycle, so every report leaves before done_tag
reaches its tag.
