.. ==========================================================================
.. top_units.rst  top units, timing of their interfaces and buffer rules
.. ==========================================================================

4.1 Command unit
----------------

The command unit takes one command at a time through the states HEADER, DATA,
EXECUTE, TOP_READ, LANE_OPEN, LANE_STROBE, LANE_WAIT and REPLY. A top register
is written at the end of EXECUTE and read in TOP_READ, so a reply to a write
carries the value now in the register. The cfg bus (cfg_write, cfg_addr and
cfg_wdata) is shared by all lanes and registered here, and only cfg_valid is
one register per lane. The cycles of a lane access are listed below, with E0
the edge that takes the command's last word.

====  ========================================================================
edge  event
====  ========================================================================
E0    the last word is taken, cmd_ready falls, state EXECUTE
E1    lane_access of the unit rises and the cfg bus registers load
E2    the region control registers the lane's enable
E3    cfg_valid rises for one cycle, and the gate passes its first edge
E4    the lane samples cfg_valid
E5    the write lands in the lane, cfg_done and cfg_rdata are valid
E6    the unit sees cfg_done, drops lane_access and takes the read data
E7    the reply is queued and cmd_ready rises if the queue has room
====  ========================================================================

The lane's gate passes every edge from E3 to E7. A lane command with an unknown
address still goes to the lane, which ignores it and answers zero, while the
unit sets status 3 from its own decode of the lane addresses. A command with an
unknown opcode or unit makes no access.

The reply queue is a four-entry shift register of 56-bit replies (status, id,
unit, address and data), so its head drives the long wires to the packet
builder from flops. A reply is offered only while buffer_open, the combined
enable of the packet buffer's gate, is high, because the gate passes the next
edge exactly then. cmd_ready
is a flop of the next state and the queue's room, ANDed with the raw cclk_rst_n
port so that no word is taken before the synchronized reset arrives. The path
from cclk_rst_n to cmd_ready is therefore combinational.

Between the queue at the west end and the builder at the east end, a reply
passes a one-entry hop register on the packet buffer's clock. Its ready is
its own empty flag, so each handshake signal crosses the spine once a cycle.
The command unit counts a reply held in the hop against the queue's four
places, so the rules of the interface document, section 8, are unchanged.

4.2 Bunch counter and close_tag
-------------------------------

A 5-bit period counter counts 0 to 27, and the 8-bit bunch counter steps when
it reaches 27. A write of BUNCH loads the bunch counter and restarts the
period. close_tag is formed in two register stages. The source register takes
the bunch count less CLOSE_LATENCY, and ten copy registers load it at the same
edge, one beside each consumer (lanes 0 to 7, the merge tree and the event
path). Every consumer therefore sees a new close_tag in the same cycle, two
cycles after the bunch counter steps, and each copy has a full cycle for its
trip along the spine. A copy loads only when it differs from the source, which
keeps synthesis from merging the ten registers. At reset the bunch counter is 0
and close_tag is 0xF8.

The lane registers close_tag once more in its decoder, and each merge node
registers close_tag xor 0x80 as its compare bias on cclk_aon.

4.3 Region control
------------------

The region control drives ten ICGx4 gates (lanes 0 to 7, the merge tree and
the packet buffer) from enable registers on cclk_aon. The enable registers
of lanes 0, 1, 4 and 5 and of the merge tree and the packet buffer stand
beside their gates. Those of lanes 2, 3, 6 and 7 are the separate instances
u_region/u_far_enable2, 3, 6 and 7, which the floorplan places midway along
the spine (section 5.3), because a region_req from lane 3 or 7 cannot cross
the whole spine in its cycle. The registers load the terms below.

::

    lane_enable[i] <= region_req[i] | lane_access[i] | hold_open
    merge_local     = ~rst_n | region_req[0] | region_req[1] | region_req[4]
                    | region_req[5] | lane_access[0] | ... | lane_access[7]
                    | hold_open | merge_busy
    merge_enable   <= merge_local
    buffer_enable  <= merge_local | reply_pending | event_busy

The far requests do not reach the merge and buffer registers. Each of those
two gates instead takes the four far enables through an OR in the hop, as
listed below.

::

    far_enable      = lane_enable[2] | lane_enable[3] | lane_enable[6] | lane_enable[7]
    merge_gate      = merge_enable | far_enable
    buffer_gate     = buffer_enable | far_enable
    buffer_open     = buffer_gate

The OR cannot glitch a gated clock. The enable registers launch about 500 ps
after the gate's clock rises, when the clock is low, the gate's latch is
transparent and its output is low, and the OR settles before the next rise.
The lane gates have no logic between register and gate.

The registers are 1 in reset, so every gate is open during the cclk reset.
hold_open keeps them open for two cycles after the reset is released, because
each lane synchronizes cclk_rst_n on its own up to a cycle later. The merge
gate's enable covers every lane enable of the same cycle and the buffer
gate's enable covers the merge gate's, so both sides of every record
handshake and every trunc_tag report are clocked at the same edges. The
registers also cover each other without the far enables (merge_enable
covers lanes 0, 1, 4 and 5, and buffer_enable covers merge_enable).
Assertions in hca_region_ctrl check all four covers and check that each
lane's enable follows its region_req. buffer_open is the combined enable of
the buffer gate, which passes the next edge exactly when it is high, so the
command unit hands a reply over only then.

merge_busy is high while any merge node holds a record. event_busy covers
the event path's input buffer, the builder, the truncation flags, the packet
reader and the output FIFO's write side with its reset hold. The flags'
term is a request formed from nine flops (section 4.5) rather than the OR of
the 256 flags, so that little logic lies ahead of the long wire across the
spine to the buffer's enable register. The gates open through their test
enable under scan_en. The hop from an enable register to its gate is
budgeted in section 5.

4.4 Merge tree
--------------

Seven merge nodes join the lanes in three levels, as listed below. Each node
adds one bit of lane number above the record, so the root delivers the lane
number in bits 66:64.

=====  ==================================================  ==============
level  inputs (a, b)                                       lane bit added
=====  ==================================================  ==============
1      lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7            bit 0
2      pairs (0, 1) and (2, 3), pairs (4, 5) and (6, 7)    bit 1
root   the north half and the south half                   bit 2
=====  ==================================================  ==============

A node has a two-entry output buffer with its oldest record always in entry 0,
and a registered accept flag per input that serves as that input's ready. The
choice is made on the record that each input will show in the next cycle. An
upstream node also shows its second entry, so inner links carry one record a
cycle. A lane shows none and is taken at most every other cycle, which is as
fast as its readout sends. A node picks as follows:

1. With records on both inputs, the older tag goes first, input a on a tie.
2. A lone record goes once the other input's done tag is at or after its
   tag.
3. When the other input is a lane whose record was just taken, that tag
   bounds the lane's next record, so a lone record of the same tag or an
   older one may go.

Tags are compared against the bias close_tag + 128. Two tags on the same side
of the bias compare as plain numbers, and otherwise the one below the bias is
the later one, so no subtractor is needed.

The lanes' done tags are registered once at the tree's edge, on cclk_aon,
because a late copy of a done tag is an older promise and still true. Each
node's done register, also on cclk_aon, takes its held record's tag less one
when that record is at or before both inputs' done tags, and otherwise the
older of the two. It is computed from registers that hold still while the
regional clock is stopped, so it follows close_tag then. The root's done tag
lags a lane's by four cycles.

4.5 Packet builder
------------------

The builder takes records from a two-entry input buffer behind the root,
truncation reports from every lane and replies from the command unit, and
writes packets into the packet buffer, at most one 128-bit word a cycle. Its
cursor is the oldest tag not yet finished. A tag is done when the root's done
tag has reached it and no record of it waits at the head. The states are listed
below.

=======  ======================================================================
state    action
=======  ======================================================================
IDLE     takes a reply when two words are free, else starts the event of the
         cursor on a record of that tag, else finishes a done cursor tag
OPEN     admits records of the cursor tag, two to a buffer word
LOST     drops records of the cursor tag until the tag is done
TRAILER  writes the last word, with the last record when the count is even
HEADER   writes the first word (header and first record) and commits
ZERO     writes a zero-record event, header and trailer in one word
REPLY    writes the reply's second word and commits
=======  ======================================================================

A done cursor tag that carries a truncation flag becomes a zero-record event,
and any other done tag is stepped over while a flag is pending elsewhere. With
no flag pending at all, the cursor jumps at once to the head record's tag or to
the tag after the root's done tag, whichever comes first. The target is
registered a cycle ahead and used only while the done tag is unchanged. After a
write that moves the done tag back, with no event open and no flag pending, the
cursor follows it back to the tag after it, and the idle state takes no record
meanwhile. A record older than the cursor is dropped and counted as a lost
event. Record tags are compared with the cursor, so the jump must keep the
cursor within 127 tags of every record.

An event of n records is laid out in the buffer words below.

===========  ==========================  ==============================
buffer word  bits 127:64                 bits 63:0
===========  ==========================  ==============================
0            record 1                    header
k (a pair)   record 2k + 1               record 2k
last         pad (n odd)                 trailer (n odd)
last         trailer (n even)            record n (n even)
===========  ==========================  ==============================

The event reserves two words when it starts, for its first and its last word,
and one more word with each odd record from the third on, which is the record
that opens a new word. After n records it holds floor((n + 3) / 2) words,
exactly what the packet of n + 2 words needs, and the last reserved word always
holds the trailer. A record that would need a word the buffer cannot give is
refused and sets buffer_trunc, and the rest of the tag is dropped. The
trailer's word is never at risk. A reply reserves two words and a zero-record
event one.

The room is judged from last cycle's compares of the used count (alloc_end less
the freed pointer, 11-bit pointers) against 1,020 to 1,023 together with last
cycle's reservation. This keeps the subtraction off the decision path and can
only underrate the room by the words freed in the last cycle. The header is
written last, once the count is known, and the commit pointer moves to the end
of the reservation at that edge, so the whole packet becomes readable at once.
The truncation flags are 256 bits indexed by tag. A report is registered a
cycle after the lane makes it and is dropped when the cursor has passed its
tag, so that it cannot mark the event that reuses the tag 256 bunches later.
The window of live tags runs from the cursor to close_tag + 127, which is
more than 128 tags while the cursor lags close_tag. It is built from two
windows of 128 tags decoded once from the cursor and from close_tag, one bit
a tag: a tag is live when it lies in the cursor's window, or when the tag 128
below it lies in the cursor's window and before close_tag. The result is
ANDed with each tag's decoded reports, so no subtraction lies between a
report register and the flags.
The flag of a finished tag is cleared one cycle late.

The builder reads the exact pending term, any flag or any registered report.
The region control instead gets a clock request, last cycle's pending OR the
registered reports, as listed below.

::

    pending       = |flags | |report_valid
    clock_request = pending_last | |report_valid      (pending_last <= pending)

A flag is set only from a report that was held in report_valid in the cycle
before. Whenever a flag is set, pending was therefore already high in the
cycle before, so pending_last is high, and a report still in report_valid is
covered directly. The request thus covers every pending flag and ends one
cycle after the last one. This was
proved by k-induction on the flags module alone, and the assertion
request_covers_flags checks it in every simulation.

4.6 Packet buffer and reader
----------------------------

The packet buffer is four fakeram_256x128 banks selected by address bits 1:0,
with bits 9:2 as the row. The builder makes at most one registered write a
cycle and the reader keeps one read in flight. A read and a write to different
banks proceed in the same cycle. On a bank conflict the write wins and the read
is retried in a later cycle. They never touch one word, because the reader
stays below the commit pointer and the builder writes at or above it. A packet
is committed at the edge that registers its last write, and the reader's first
read of it comes two edges later, after that write is in its bank. Read data
arrive one cycle after the read, selected by the registered bank number.

The reader takes the packet length from the payload count of each packet's
first word and marks the packet's last word with an end flag in the output
FIFO. With one read in flight it reads one word every three cycles, 373 M
words/s against the 320 M words/s that txclk drains, and it stops while the
FIFO holds eight entries. Buffer words are freed up to the end of a packet when
the FIFO releases the entry with its end flag, which is after the packet's last
word has been accepted on out_*.

4.7 Output FIFO
---------------

The output FIFO holds eight entries of 128 bits and an end flag in flops
written on the packet buffer's regional clock, with 4-bit Gray pointers. The
txclk side keeps two read pointers. fetch_ptr moves when an entry's second word
is loaded into the output register, and sent_ptr when that word is accepted on
out_*. sent_ptr crosses back, and the write side releases entries one a cycle
as it moves, which keeps up because txclk needs two cycles an entry.

The FIFO is reset as a unit, by a handshake unlike the link FIFO's. Each side
has a request, an age counter and a clear flag. The write side's request and
age run on cclk_aon and its clear on the regional clock. A reset raises its
side's request, and the other side holds. The write side steps its hold through
two regional edges, clears its pointers and raises its clear. Its pointers are
cleared in that clear step alone, at least three cclk cycles after a core reset
raises the write request. Three cclk cycles (2.68 ns) are longer than a txclk
cycle (1.56 ns). A changed write_gray therefore reaches the first
stage of its synchronizer at the earliest one txclk edge after the request
reaches the first stage of its own, and at the same edge when that stage
resolves a cycle late. The request raises read_hold no later than the changed
pointer reaches the synchronizer's output, so head_valid stays low. The txclk side
clears sent_ptr when it sees that clear and raises its own. A request is
withdrawn only after the other side's clear has been seen and the request has
stood for 16 of its own cycles, which is longer than any stale clear can last.
The write side's hold is part of event_busy, so a txclk reset alone raises the
packet buffer's region request.

A txclk reset rewinds the reader. sent_ptr holds through the reset until the
write side has cleared, so the write side first releases every entry that was
sent. The clear step then also rewinds the reader's read and release pointers
to the freed pointer, the end of the last packet sent whole. Words returned
during the hold are dropped and read again, so the first word sent after the
reset is a header and no packet is lost.

4.8 Output and CRC
------------------

The txclk side sends the low half of each entry first. A phase register
(header, payload, trailer, pad) and a count loaded from the header's payload
field follow the packet. The CRC register starts from 0xFFFFFFFF at the header
and takes each header and payload word as it is loaded into the output
register. Its complement replaces bits 31:0 of the trailer, which the builder
leaves zero. The CRC is computed here because the builder writes the header
last while the CRC covers it first, and a rewound packet then gets its CRC
again. The 64-bit update is written as one constant-mask parity per CRC bit,
about seven XOR levels.

A cclk reset raises the write side's request, which the txclk side sees as a
remote reset. If a packet has started, its header being in the output register
or sent, the txclk side completes it from its own state with zero payload words
for the rest of its count, a trailer with bit 63 set, its tag and a zero CRC,
and the pad word for an odd length. Nothing is taken from the FIFO until the
abort ends. out_valid and the out_ready seen by the txclk logic are ANDed with
txclk_rst_n itself, so from the first edge of a txclk reset no word is offered
and none is counted as sent. The out_valid register is cleared one txclk cycle
ahead of the rest of the txclk logic by a third reset flop behind the
synchronizer, so out_valid also stays low until that logic has left the
reset. The port reset enters this logic without a synchronizer. Its first
edge can therefore be seen by some flops and not by others, and the
synchronized reset clears all of them two edges later. sent_ptr alone keeps
its value through the reset, and its Gray copy differs in one bit between the
two readings, so either reading is a consistent pointer.

4.9 Unit sizes
--------------

A quick Yosys synthesis of each unit at the SS corner with ideal clocks gave
the counts below. The region control's cells include its ten ICGx4 gates. The
event path (input buffer, builder, flags, packet buffer, reader, output FIFO
and txclk output) was measured before the builder's backward cursor follow was
added, and both units before the far enable registers and the flags' clock
request.

==============  ======  ======
unit            cells   flops
==============  ======  ======
command unit     2,095     414
bunch counter      293     101
region control      40      12
merge tree       6,153   1,074
event path      12,558   2,094
==============  ======  ======
