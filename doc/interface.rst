.. ==========================================================================
.. interface.rst  crevasse-hca ports, registers, packets and ordering
.. ==========================================================================

===========================
crevasse-hca interface
===========================

1 Conventions
=============

Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready pair takes place at a rising edge of its clock at which both are
high. A bunch tag is 8 bits wide and wraps. Tag A is *at or before* tag B when
``(B - A) mod 256 < 128``, and *before* B when it is at or before B and differs
from it. Every live tag in the block lies within 128 of the bunch counter,
because CLOSE_LATENCY is below 128.

Tags are compared by their offset from close_tag. Every tag that a lane holds
or sends lies within -127 to 127 of it, so the comparison stays right across
the wrap of the 8-bit tag. A hit must reach the lane less than 128 bunches
after close_tag has reached its tag. A hit that arrives 129 or more bunches
after is taken as a hit of a tag ahead of close_tag. One that arrives
exactly 128 bunches after also breaks the rule, and its outcome is not
defined.

Bit fields are written ``[msb:lsb]``. Reserved fields are written as zero and
read as zero.

2 Top ports
===========

The ports of crevasse_hca are listed below. Every input is driven by a
BUFx4_ASAP7_75t_R and every output is loaded with 10 fF.

============================  ===  ========  ==========================================
port                          dir  clock     function
============================  ===  ========  ==========================================
cclk                          in             core clock, 1.12 GHz
cclk_rst_n                    in   async     core reset
cmd_data[31:0]                in   cclk      command word
cmd_valid                     in   cclk      command word valid
cmd_ready                     out  cclk      command word accepted
linkN_data[31:0]              in   lclkN     link word of uplink N (N = 0 to 7)
linkN_valid                   in   lclkN     link word valid
lclkN                         in             uplink clock, 320 MHz
lclkN_rst_n                   in   async     uplink reset
out_data[63:0]                out  txclk     output word
out_valid                     out  txclk     output word valid
out_ready                     in   txclk     output word accepted
txclk                         in             output clock, 640 MHz
txclk_rst_n                   in   async     output reset
sclk                          in             scan shift clock, 100 MHz
scan_mode                     in   static    test mode, 0 in function
scan_en                       in   sclk      scan shift enable
scan_in[35:0]                 in   sclk      scan chain inputs
scan_out[35:0]                out  sclk      scan chain outputs
============================  ===  ========  ==========================================

The link inputs have no ready. A word offered while the lane cannot take it is
dropped (section 9).

3 Lane pins
===========

The pins of hca_lane are listed below. The top connects every lane alike, with
lane *N* on link *N*.

=======================  ===  ==========  =============================================
pin                      dir  clock       function
=======================  ===  ==========  =============================================
lclk                     in               link clock
lclk_rst_n               in   async       link reset
link_data[31:0]          in   lclk        link word
link_valid               in   lclk        link word valid
cclk                     in               regional core clock, gated at the top
cclk_aon                 in               free-running core clock
cclk_rst_n               in   async       core reset
clu_data[63:0]           out  cclk        cluster record (section 5)
clu_valid                out  cclk        record valid
clu_ready                in   cclk        record accepted
close_tag[7:0]           in   cclk        newest closed bunch tag
done_tag[7:0]            out  cclk        newest tag for which no record can follow
trunc_tag[7:0]           out  cclk        tag that lost work in this lane
trunc_valid              out  cclk        trunc_tag valid, one cycle per report
cfg_valid                in   cclk        configuration access, one-cycle pulse
cfg_write                in   cclk        1 for a write, 0 for a read
cfg_addr[7:0]            in   cclk        register address (section 7)
cfg_wdata[31:0]          in   cclk        write data
cfg_rdata[31:0]          out  cclk        read data, valid with cfg_done
cfg_done                 out  cclk        access complete, one-cycle pulse
region_req               out  cclk_aon    the lane needs its regional clock
scan_mode                in   static      test mode
scan_en                  in   sclk        scan shift enable
scan_in[3:0]             in   sclk        scan chain inputs
scan_out[3:0]            out  sclk        scan chain outputs
=======================  ===  ==========  =============================================

done_tag, region_req and trunc_valid are valid in every cycle after reset,
also while the regional clock is stopped. While the lane holds no work,
done_tag equals close_tag. cfg_rdata carries the register's value with
cfg_done for a write as well as for a read, after the write.

The top raises its access request for a lane at least two cclk cycles before
it pulses cfg_valid and holds it until cfg_done, so the regional clock runs
for the whole access. A lane answers every access with exactly one cfg_done
pulse, at most 4 cycles after cfg_valid.

4 Link word
===========

The uplink carries 32-bit words. Bit 31 tells a hit from a trailer, as shown
below.

========  ===========  =====================================================
bits      hit          trailer
========  ===========  =====================================================
31        0            1
30:22     column       reserved
21:13     row          reserved
12:8      time over    reserved
          threshold
7:0       bunch tag    bunch tag that the trailer ends
========  ===========  =====================================================

A hit's column and row range over 0 to 511, and its time over threshold (ToT)
over 0 to 31. A front-end sends the hits of one tag in row order, and in
column order within a row, and ends every tag that has hits with a trailer.
A tag with no hits sends nothing.

The lane keeps a *tag in progress* and the position of its last hit. Each
word taken from the link FIFO is handled by the steps below, in this order.

1. The tag in progress ends when close_tag reaches it, whether or not words
   arrive meanwhile, so a word finds no tag in progress after that.
2. A trailer whose tag equals the tag in progress ends that tag. Any other
   trailer is ignored.
3. A hit ends the tag in progress and flags it as truncated when its tag
   differs, when its row is lower than the last hit's, or when it is in the
   same row at a column not greater than the last hit's. The hit then becomes
   the first of a new tag in progress, with a new window, even when its tag
   is the same. Every hit becomes the last hit, even one that a later step
   drops.
4. A word with a loss mark (section 9) flags the tag in progress as left
   by step 1, before the word, and a marked hit also flags its own tag.
5. A hit outside the COLS or ROWS limits, or on a valid mask entry, is
   dropped here. The drop itself adds no flag and no count.
6. A hit whose tag is at or before close_tag is *late*. It is dropped and
   counted in LOST_HITS, and its tag is flagged.
7. A hit that needs a new table entry while all 128 entries are in use is
   dropped, counted in LOST_HITS, and its tag is flagged.

Every flag is reported on trunc_tag (section 6), but only while the lane's
done_tag is still before the flagged tag, because a complete event cannot be
flagged any more. Steps 1 to 5 depend only on
the word stream, the configuration and close_tag, so they are the same for
every timing of the link.

5 Cluster record
================

Two hits are adjacent when their columns differ by at most one and their rows
differ by at most one. A cluster is a set of hits of one tag that are
connected through adjacent hits, so clusters follow 8-connectivity. Each
cluster leaves its lane as one 64-bit record, laid out below.

========  ===========  =========================================================
bits      field        content
========  ===========  =========================================================
63:55     col_min      lowest column
54:46     col_max      highest column
45:37     row_min      lowest row
36:28     row_max      highest row
27:16     charge       sum of ToT, saturating at 4095
15:8      count        number of hits, saturating at 255
7:0       tag          bunch tag of the lane; the lane number in the event
========  ===========  =========================================================

A cluster closes when a hit of its tag arrives two or more rows beyond its
row_max, when its tag ends (trailer or implied end), or when close_tag
reaches its tag. A closed cluster's record is sent once, and not before
close_tag has reached its tag. After a write moves close_tag back, a lane may
still send a record of a tag that close_tag had reached before the write.
A lane sends its records in tag order, and the
order of records within one tag is free. Holding records until their tag is
closed costs no latency, because no merge node can pass a record further
before then, and it keeps a lane's output in order even when a link sends its
tags out of order.

A lane's cluster table has 128 entries. An entry is in use while it holds an
open cluster, a closed cluster not yet sent, or a cluster absorbed by a merge
and not yet folded. A hit that joins an existing cluster is never dropped for
lack of space.

6 Tag completion
================

done_tag is the lane's promise that it will send no record with a tag at or
before done_tag. It never passes close_tag and moves back only when close_tag
does. Each
merge node passes on the older of its two inputs' done tags, held back further
while the node itself holds a record, so the root's done tag makes the same
promise for the whole block. A merge node forwards a record of tag T from one
input while the other input holds none only when that other input's done tag
is at or after T. Records from different lanes with one tag leave the tree in
a free order.

trunc_tag names every tag that lost work in the lane: hits dropped for a full
table or as late, or link words dropped while the tag was in progress
(section 9). A tag is live in a lane from its first word until the lane's
done_tag reaches it. Each tag is reported at most once per lane while it is
live, and always before that lane's done_tag reaches it. The top takes every
lane's report in the cycle after it is made, so a report always reaches the
packet builder before the root's done tag reaches its tag.

A tag whose every word was lost to a link loss is not flagged, because the
lane cannot tell it from a tag without hits. LINK_LOSS counts the loss.

7 Lane registers
================

The lane's registers are reached over cfg_* through the command stream with
unit numbers 0 to 7. They are listed below with their reset values.

=========  ==============  ===  ============  ==========================================
address    name            acc  reset         content
=========  ==============  ===  ============  ==========================================
0x00       CTRL            rw   0x00000001    [0] lane enable
0x01       COLS            rw   0x01ff0000    [24:16] highest column, [8:0] lowest column
0x02       ROWS            rw   0x01ff0000    [24:16] highest row, [8:0] lowest row
0x03       LINK_LOSS       ro   0             [15:0] link words marked as following a loss
0x04       LOST_HITS       ro   0             [15:0] hits dropped as late or for a full table
0x05       RATE            ro   0             [31:16] cycles with a word waiting,
                                              [15:0] words taken from the link FIFO
0x40+i     MASK\ *i*       rw   0             [31] valid, [24:16] row, [8:0] column
=========  ==============  ===  ============  ==========================================

The counters of LINK_LOSS and LOST_HITS saturate at 0xffff and are cleared
only by the cclk reset. Both fields of RATE
wrap, and they are counted only while the regional clock runs. A read of RATE
returns both fields from the same cycle. There are MASK_ENTRIES mask entries
(i = 0 to MASK_ENTRIES - 1), and MASK_ENTRIES is 16 in this build. Any
other address reads as zero, ignores writes
and answers with status 3.

A hit is dropped without any flag or count when its column or row lies outside
the COLS or ROWS limits, or when it matches a valid mask entry in both column
and row. Dropped hits do not count as lost.

A write to COLS, ROWS or a mask entry applies to every word taken from the
link FIFO in the cycles after the access's cfg_done cycle. A word taken
earlier uses the old value.

The lane enable of CTRL applies in the same way. While the lane is disabled,
every word taken from the FIFO after the cfg_done cycle is discarded, and
from 4 lclk cycles after cfg_done the link words are dropped at the FIFO's
write side. After the lane is enabled, the write side takes words again
within 4 lclk cycles. The first word taken after any drop or discard carries
a loss mark. Clusters already open close as usual. A command that follows the
write's reply therefore sees the new configuration for every word that the
link delivers after that reply.

8 Command stream
================

Commands arrive on cmd_data and cmd_valid as packets of 32-bit words. The
first word of a packet is its header.

========  ==========  ======================================================
bits      field       content
========  ==========  ======================================================
31:28     opcode      1 write, 2 read
27:24     unit        0 to 7 lane, 8 top
23:16     id          echoed in the reply
15:8      reserved    0
7:0       address     register address
========  ==========  ======================================================

A write carries one more word, the data. A read carries none. A header with
any other opcode, or a unit above 8, is answered with status 1 or 2, and
nothing is written. The data word of a write to an unknown unit is consumed.

cmd_ready is low during cclk reset, from the cycle after the last word of a
command is transferred until its reply is queued, and while the reply queue
is full. A reply waits for room in the packet buffer and is never dropped, so
a full buffer holds back the command stream. The reply queue holds 4
replies. Commands are executed in arrival order, one at a time, and every
command gets exactly one reply.

The top registers (unit 8) are listed below.

=========  ==============  ===  ============  ==========================================
address    name            acc  reset         content
=========  ==============  ===  ============  ==========================================
0x00       ID              ro   0x48434131    block identifier
0x01       CLOSE_LATENCY   rw   8             [6:0] bunches from the bunch counter to
                                              close_tag, 1 to 127
0x02       BUNCH           rw   0             [7:0] bunch counter; a write sets it and
                                              restarts the 28-cycle bunch period
0x03       LOST_EVENTS     ro   0             [15:0] events lost since the last header
0x04       SCRATCH         rw   0             [31:0] free
=========  ==============  ===  ============  ==========================================

A write of 0 to CLOSE_LATENCY is stored as 1. The bunch counter advances by
one every 28 cclk cycles, and close_tag is the bunch counter less
CLOSE_LATENCY, modulo 256. A write of BUNCH or CLOSE_LATENCY moves close_tag
at once, and may move it back. A done tag never passes close_tag, so it moves
back with it. While the packet builder has no event open and no truncation
flag pending, it follows the root's done tag back as well, so a write on a
quiet block loses nothing. A record of a tag that the builder has already
finished is dropped and counted (section 10). Both registers are meant
to be written while no link carries traffic. A write must move close_tag by
less than 128 bunches, and every tag that the block still holds (a tag in
progress, a record or a flag) must lie less than 128 bunches from the new
close_tag, because in 8 bits a larger distance reads as the other
direction.

9 Link input, FIFO and losses
=============================

The link FIFO holds 16 words. A word offered at an lclk edge (link_valid
high) is written into it two lclk edges later, when the FIFO is not full,
both of its sides are out of reset and the lane is enabled. Otherwise the
word is dropped. A region that was stopped opens within five cclk cycles
after its FIFO goes non-empty, counted from that write. The first word taken
after an lclk reset, or after a word dropped while lclk_rst_n was high,
carries a loss mark. A word offered while lclk_rst_n is low sets no mark of
its own, because the reset marks the next word. A cclk reset clears the marks
that are pending while it is handled. An lclk reset that is asserted at least
three lclk cycles before cclk_rst_n rises therefore sets no mark of its own,
at power-up or later, and one asserted after cclk_rst_n rises marks the next
word as an lclk reset alone does. One asserted in between may do either. When the lane takes a marked word from the FIFO, it counts it in LINK_LOSS and
flags tags as step 4 of section 4 says.

The FIFO is reset as a unit. A reset of either side, lclk_rst_n or
cclk_rst_n, starts a handshake. The other side stops, the read side shows the
FIFO empty and the write side drops words, and both pointers and their
synchronized copies are cleared before either side resumes. Each side
resumes only after it has seen the other side's acknowledgement on a running
clock. A reset of lclk alone raises region_req, so the read side clears its
pointers on a running regional clock even in an idle lane. Every reset must
be held for at least 4 cycles of its own clock.

A word offered while lclk_rst_n is low, or in the first two lclk cycles after
it rises, is always dropped. A word offered 24 or more lclk cycles after
lclk_rst_n rises, with cclk running and out of reset, is taken if the FIFO
has room. After a cclk reset alone the same holds from 24 lclk cycles plus
40 cclk cycles after cclk_rst_n rises.

10 Output stream
================

The block sends packets on out_data, one 64-bit word per transfer. Every
packet starts with a header word, carries the number of payload words that
its header states, and ends with a trailer word. When the packet's length is
odd, one pad word of zero follows the trailer, so each packet fills whole
128-bit words of the packet buffer. The header is laid out below.

========  =====================  =================================================
bits      event                  reply
========  =====================  =================================================
63:60     0xE                    0xC
59        lane_trunc             status (59:56)
58        buffer_trunc
57:56     0
55:48     tag                    id
47:36     payload words          payload words (1)
35:20     lost events            [35:32] unit, [31:20] 0
19:8      0                      0
7:0       0                      address
========  =====================  =================================================

An event's payload is its records, each with its tag byte replaced by the
number of the lane that sent it. A reply's payload is one word holding the
register's value in [31:0], the value read or, for a write, the value now in
the register (a write to a read-only register changes nothing and succeeds).
Reply status is 0 for success, 1 for an unknown opcode, 2 for an unknown unit
and 3 for an unknown address, checked in that order. The payload of a reply
with status 1, 2 or 3 is zero.

The trailer is laid out below.

========  ==========================================================
bits      content
========  ==========================================================
63        abort: the packet was cut by a core reset
62:56     0
55:48     tag or id, as in the header
47:32     0
31:0      CRC-32
========  ==========================================================

The CRC is the CRC-32 of IEEE 802.3 (reflected, polynomial 0x04C11DB7,
initial value and final XOR 0xFFFFFFFF), computed over the header and payload
words in the order sent, each word least significant byte first. It equals
zlib's crc32 of those bytes. In an aborted packet the CRC field is zero.

An event is made for each tag that has one or more records, or that a lane
reported as truncated. A tag with neither makes no event. lane_trunc is set
when any lane reported the tag on trunc_tag. buffer_trunc is set when records
were stopped because the packet buffer was full. An event that cannot reserve
its first and last buffer words when it starts is lost, and stays lost until
the root's done tag reaches its tag, so its later records are dropped. The
count of lost events since the previous event header stands in the next
event header written and in LOST_EVENTS. It saturates at 0xffff, and reply
headers leave it alone. A lost zero-record event counts too. A record whose
tag the builder has already finished (which only a write that moves close_tag
back can cause) is dropped and counted as a lost event.

Events leave in tag order. A reply leaves between two packets, after its
command has executed. The order of a reply against the events around it is
free.

11 Packet buffer and output FIFO
================================

The packet buffer holds 1,024 words of 128 bits. A packet of 2k words uses k
buffer words, with its first 64-bit word in bits 63:0 of its first buffer
word. An event reserves its first and last buffer word when its first record
or its truncation flag reaches the builder. Records are admitted while the
buffer keeps room for the event's remaining words, and the rest are dropped
with buffer_trunc set. An event becomes readable only when its header is
written, after the root's done tag has reached its tag. Packets are read in
the order they were written. A packet's buffer words are freed only when the
txclk side has sent its last word.

The output FIFO carries 128-bit buffer words to the txclk side, which sends
the low half first.

12 Resets
=========

Each clock domain has its own asynchronous active-low reset, deasserted
inside the block through a two-flop synchronizer on a free-running clock of
that domain. No port accepts a transfer while the logic behind it is in
reset. A reset of one domain alone does what is listed below.

==============  ==========================================================================
reset           effect
==============  ==========================================================================
cclk_rst_n      Every cclk register, the lanes' included, returns to its reset value, and
                every regional clock gate is held open. Open clusters, events and replies
                are lost. Every link FIFO and the output FIFO are emptied. cmd_ready is
                low. If a packet is partly sent on out_*, or its header is offered, the
                txclk side completes it to its stated length with zero payload words,
                an abort trailer and, for an odd length, the pad word. A word offered
                on out_* is never withdrawn.
lclkN_rst_n     Link FIFO N is emptied and drops words until both sides are released
                (section 9). Words already taken are processed as usual. The next word
                taken carries a loss mark. Other lanes are not affected.
txclk_rst_n     out_valid is low. The output FIFO is emptied, and reading of the packet
                buffer rewinds to the first packet that was not completely sent, so no
                packet is lost and the first word sent after the reset is a header. A
                packet is completely sent when its last word (the pad word for an odd
                length) is accepted, so a packet cut before its pad is sent again whole
                and the receiver can see that event twice. A word at the txclk edge at
                which txclk_rst_n falls may be counted as sent on one side of the
                interface and not on the other.
==============  ==========================================================================

13 Throughput
=============

Each lane takes one word from its link FIFO in every cclk cycle in which a word
is waiting and its regional clock runs. This holds for every hit pattern,
including hits that join two clusters, row changes and tag ends. The RATE
register measures it.
