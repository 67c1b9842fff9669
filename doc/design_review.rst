.. ==========================================================================
.. design_review.rst  review findings, fixes and covering tests
.. ==========================================================================

=====================
Design review record
=====================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case worked through the plan, with its severity, the fix taken into
the specification and the bench run or flow run that covers it. Bench runs
are named by their +test plusarg (see the verification document).

Every bench run named in the tables below passes in ``signoff run
--only lock,design,bench`` at both levels. Flow runs marked as not run yet
need the clock tree or routing.

=====  ==========================================  ========  ==========================================  ==============================
id     failing case                                severity  fix                                         covered by
=====  ==========================================  ========  ==========================================  ==============================
R1     Column 9 + row 9 + ToT 6 + tag 8 bits and   serious   ToT is 5 bits (12:8)                        patterns
       the hit bit make 33 bits
R2     A silent or disabled lane holds the merge   serious   tags close by time (close_tag) and by the   config, tags, idle
       tree for good, so events never commit                 lanes' done tags
R3     A row of hits that each join two clusters   serious   merge by reference, alias table, fold in a  backlog (hits_per_cycle)
       needs two table reads a hit                           free read cycle
R4     A 16-entry record queue overflows under     serious   closed clusters wait in the table, drops    trunc_table
       ordinary lane skew                                    only when it is full, trunc_tag reports
R5     A trailer's close burst passes the next     serious   closes leave in tag order                   trunc_table
       tag's closes
R6     Row-end label words are read stale          serious   last words of a row held and forwarded      patterns
R7     A one-sided FIFO reset replays stale words  serious   FIFOs reset as a unit                       reset_lclk, reset_txclk,
                                                                                                         reset_cclk
R8     A lost trailer leaves clusters open and     serious   tag change or row order break ends the tag  tags, reset_lclk
       out of order                                          and flags it
R9     A full packet buffer loses the CRC or a     serious   first and last words reserved at the        trunc_buffer
       whole event without a flag                            start, records stop before the trailer
R10    The trunk cannot meet 230 ps on RVT         serious   LVT clock cells, ICGx4, double-width        release layout (runs/top_eco_6.rst):
                                                             trunks, budget 110 + 210 + 220 ps           gates at 55.1 to 57.5 ps, region means
                                                                                                         450.8 to 506.9 ps at SS (specification,
                                                                                                         section 5.7); own check 653.8 ps late
                                                                                                         with OCV (miss, open)
R11    Skew leaves nothing for OCV, and registers  serious   skew budget 30 + 15 + 45 ps, every cclk     own check on the release layout
       beside the root are 300 ps early                      flop balanced to one insertion              (runs/top_eco_6.rst): 290.9 ps across
                                                                                                         the block, 117.3 to 120.3 ps in the
                                                                                                         lanes (miss)
R12    One feed point a bump gives 2.7% drop at    serious   bumps feed the M9 straps under their pads   signoff ir: lane 0.28%; top 1.63% VDD,
       the top against its 2% share                                                                      1.37% VSS on the release layout
                                                                                                         (runs/top_eco_6.rst; 11.07% and 21.68%
                                                                                                         before the spine's edge rails reached
                                                                                                         the grid, runs/top_signoff_1.rst)
R13    The lane outline was sized from the scan    serious   outline sized from the routed estimate      runs/hca_lane_signoff_1.rst
       netlist                                                                                           (47.6% routed)
R14    Records carry no lane number                serious   lane bit added per merge level, lane        tags
                                                             number replaces the tag byte
R15    Wake latency has no margin with two         minor     region_req leaves the lane unregistered     RTL assertions in every run
       registers
R16    The window update has no margin after an    minor     label read registered                       the lane's sign-off: SIGNOFF PASS on the
       unregistered SRAM read                                                                            rebuilt lane, setup +1.7 ps at SS
                                                                                                         (runs/top_eco_6.rst)
R17    Charge sum and hit count overflow           minor     both saturate                               trunc_table
R18    Idle power counted the lclk input register  minor     only the data register and FIFO storage     idle power ratio: 10.87% on the release layout (limit 15%)
       as gated                                              are written on a valid word
R19    Back-to-back mask writes outrun the lane    minor     cmd_ready low while a command executes      config
       access
R20    A merged label reused at once joins the     minor     an absorbed label is freed after two row    patterns
       wrong cluster                                         changes
R21    Trunks matched with delay cells spread at   minor     trunks matched with wire                    happened on the earlier top
       FF                                                                                                (runs/top_signoff_1.rst); release layout
                                                                                                         (runs/top_eco_6.rst): command registers
                                                                                                         within 31.0 ps (SS) and 23.5 ps (FF) of
                                                                                                         the mean, flat FF hold on the command
                                                                                                         inputs -20.3 ps, referred to the mean
                                                                                                         over every cclk register (open)
R22    The output design point was unstated        minor     stated as about 1.5 records per lane per    workload
                                                             bunch crossing
=====  ==========================================  ========  ==========================================  ==============================

2 Second review of the plan
===========================

A second reading of the plan and the requirements found the cases below. Each
was checked against the specification before the RTL was written.

=====  ==========================================  ========  ==========================================  ==============================
id     failing case                                severity  fix or reason                               covered by
=====  ==========================================  ========  ==========================================  ==============================
S1     A node forwards a record of T+1 while a     serious   lane pin done_tag; a lone record leaves a   tags, merge tree unit test
       lane still has to close records of T                  node only when the other side's done tag
                                                             is at or after its tag
S2     A link or output reset cannot clear FIFO    serious   the synchronized reset raises the region    reset_lclk, reset_txclk,
       pointers on a stopped regional clock                  request until the read side (or write       link FIFO unit test
                                                             side) acknowledges its pointers clear
S3     A core reset during a packet leaves the     serious   the txclk side completes a cut packet with  reset_cclk, event path
       receiver out of frame                                 zero words and an abort trailer             unit test
S4     A tag whose only hit is lost makes no       serious   a zero-record event with lane_trunc; flags  trunc_table
       event, so the loss is never flagged                   cleared when their tag is finished
S5     cmd_ready must be at the port 466 ps after  none      the case is wrong for this block: port      sign-off timing (sdc, slack)
       the port edge, before a flop clocked at               budgets are referenced to the mean clock
       540 ps can launch it                                  arrival at the port registers, and the
                                                             chip clocks its neighbours with the same
                                                             insertion delay
S6     Two held label words are too few for the    serious   the number of held words is derived from    patterns, clusterer unit test
       clusterer's pipeline                                  the clusterer's pipeline
=====  ==========================================  ========  ==========================================  ==============================

3 Review of the changed plan
============================

The specification that followed the two reviews (the done tag, zero-record
events, the ordered decoder steps, the FIFO reset handshakes, the abort
trailer, the packet format and the RATE register) was reviewed again by a
reviewer given only the requirements and the specification.

=====  ==========================================  ========  ==========================================  ==============================
id     failing case                                severity  fix or reason                               covered by
=====  ==========================================  ========  ==========================================  ==============================
T1     A lane sends tag 57, then takes hits of     serious   records leave a lane only once close_tag    tags
       56, so a node passes 57 first; a stray tag            has reached their tag; every tag compare
       129 apart compares as older                           is by offset from close_tag
T2     CLOSE_LATENCY raised from 8 to 20 moves     serious   done tags follow close_tag back; the        config (written before
       close_tag back below the done tags                    builder drops and counts records of tags    traffic only)
                                                             it has finished
T3     A loss mark flags a tag whose event is      serious   every flag is limited by the lane's done    reset_lclk
       already complete                                      tag; step 4 uses the tag left by step 1
T4     A txclk reset with several packets in the   serious   buffer words freed only after the packet    reset_txclk
       output FIFO loses replies unflagged                   is sent; reading rewinds to the first
                                                             packet not completely sent
T5     A one-sided FIFO reset clears a Gray        serious   two-way handshake for either side's reset,  reset_lclk, reset_cclk,
       pointer mid-transfer; a short cclk reset              pointers cleared only after both sides      link FIFO unit test
       is missed by the lclk side                            stopped; minimum reset width
T6     An event lost at its flag is started again  serious   a lost event stays lost until the root's    trunc_buffer
       by its later records                                  done tag reaches its tag
T7     Queued truncation reports reach the         serious   every lane's report is taken in the cycle   trunc_table
       builder after the event commits                       after it is made
T8     A tag whose words were all lost to a link   serious   none: the lane cannot tell such a tag from  listed as a known limitation
       loss is never flagged                                 one without hits; LINK_LOSS counts the
                                                             loss
T9     The lane enable acts at the lclk write      minor     the enable discards words taken after       config
       side, not after cfg_done                              cfg_done, and the write side follows
                                                             within 4 lclk cycles
T10    Loss mark after an lclk reset with nothing  minor     the mark follows every lclk reset, stated   reset_lclk
       dropped is stated two ways                            once
T11    "128 clusters" against entries held by      minor     capacity is counted in entries              trunc_table
       absorbed clusters
T12    The always-on and regional branches of a    minor     that pair budgeted at 20 + 10 + 43 = 73 ps  release layout (runs/top_eco_6.rst): pin
       lane skew by 88 ps in context                                                                     pairs within 3.4 ps (SS) and 2.7 ps
                                                                                                         (FF); own check 117.3 to 120.3 ps in the
                                                                                                         lanes (miss)
T13    Abort completion leaves the pad word and    minor     the pad is sent, and an offered word is     reset_cclk
       an offered header open                                never withdrawn
T14    RATE counts words taken, not hits kept      minor     the backlog run also reads LOST_HITS        backlog
=====  ==========================================  ========  ==========================================  ==============================

4 Review of the clock plan at the built geometry
================================================

The lane and the die came out about twice their planned size, so the clock
plan was changed at the built geometry. Each lane's cclk_aon pin gets a twin
of its gated trunk, the top's always-on registers get a trunk of their own,
and the insertion budget is set for trunks of about 600 um. The changed
clock plan was read once more, for its budgets in both modes at SS with OCV
and for hold at FF, and the cases below were found. Every fix is built into
the release layout of runs/top_eco_6.rst, whose figures are given in the
last column. C3 stays open on the packet buffer's tree (D1), and the flat
hold check of C5 stays open. Figures quoted in the failing cases were
measured before any of these fixes.

=====  ==========================================  ========  ==========================================  ==============================
id     failing case                                severity  fix or reason                               covered by
=====  ==========================================  ========  ==========================================  ==============================
C1     In shift mode sclk reaches the lclk and     serious   sclk is carried to the lclk and txclk       shift hold in sign-off and in flat
       txclk multiplexers on data repeaters, so              multiplexers on clock wire laid like the    timing at SS and FF, scan shift
       lclk leaves arrive near 265 ps and txclk              cclk trunks and arrives at the cclk leaf    simulation of all 36 chains on the final
       leaves near 864 ps against about 575 ps               latency less the insertion of the tree it   top; the release layout passes shift
       for cclk. FIFO pointers into the                      drives; the remainder is budgeted as        hold in sign-off and in flat timing
       synchronizers miss hold by about 240 to               shift-mode hold at FF                       (+25.2 ps at SS, +7.4 ps at FF), and all
       265 ps at SS                                                                                      36 chains shift (runs/top_eco_6.rst)
C2     A lane's cclk and cclk_aon pins share only  serious   cclk_aon is a clock of its own in the       the lane's sign-off with the window:
       the root, but the lane timed them as one              lane's function-mode constraints, related   SIGNOFF PASS on the rebuilt lane, setup
       clock. OCV of 50 ps (SS) or 36 ps (FF) and            to cclk, with a source latency of -60 /     +1.7 ps, hold +5.0 ps
       10 ps between the pins turn a path                    +60 ps; the timing views are written        (runs/top_eco_6.rst), and flat timing at
       repaired to +5 ps of hold at FF into about            without it (section 8.6 of the plan)        SS and FF
       -41 ps
C3     With the built lane tree (224 ps with its   serious   budget 75 + 265 + 225 = 565 ps, with the    the insertion check on the routed,
       late derate) the insertion is 75.6 + 300 +            trunk at 0.45 ps/um or less (BUFx12f every  extracted top with the lanes; open:
       224 = 600 ps against 595 ps, before the               150 um on M6)                               653.8 ps late with OCV on the release
                                                                                                         layout, lane pins at 271.6 to 280.7 ps
                                                                                                         and lane registers at 435.6 to 509.9 ps
                                                                                                         (SS, late), the latest sinks in the
                                                                                                         packet buffer's tree (D1,
                                                                                                         runs/top_eco_6.rst)
C4     region_req of lanes 3 and 7 crosses 588 um  serious   enable registers of lanes 2, 3, 6 and 7     setup at SS on region_req and the
       of spine in its cycle and misses by                   placed midway along the spine               enables, the bench's five-cycle wake
       41.2 ps, a register would make the wake               (u_region/u_far_enableN), and the merge     assertion; closed: sign-off setup passes
       six cycles, and the enable hop is about               and buffer gates take them through an OR    on the release layout, +2.4 ps worst at
       250 ps rather than 367 ps                             in the hop; the flags' request is           SS (runs/top_eco_6.rst)
                                                             registered and their live window decoded
                                                             once
C5     The top's always-on registers beside the    serious   those registers are fed by a trunk built    port_skew in sign-off at TT and FF, hold
       root have no branch that tracks the                   like a lane trunk in length, layers and     at FF in flat timing; port_skew passes
       trunks. A chain of 575 ps of cells shrinks            repeaters, routed out and back along a      on the release layout, 25.9 ps (TT) and
       to about 340 ps at FF and a lane branch to            spare corridor, with a local tree of about  23.5 ps (FF) against 44.6 ps; flat FF
       about 395 ps, 55 ps apart against the                 200 ps at its end                           hold -20.3 ps on the command inputs,
       44.6 ps port-skew item                                                                            from the flat design's reference (open,
                                                                                                         runs/top_eco_6.rst)
C6     A twin trunk cannot share its gated         minor     the twin takes the next corridor, 0.64 um   the floorplan check of the corridors and
       trunk's 0.32 um corridor                              away, with a riser of its own (15 M6        the routed trunks; on the release layout
                                                             corridors over the north row, 18 risers)    all 19 trunks run over 95% of their path
                                                                                                         on M6 and M7, twins within 3.4 ps at SS
                                                                                                         and 2.7 ps at FF of their gated pins
                                                                                                         (runs/top_eco_6.rst, specification
                                                                                                         section 5.7)
=====  ==========================================  ========  ==========================================  ==============================

5 Review of the trunk sizing and the lane's pin window
======================================================

Two changes to the clock plan were read against the requirements by a
fresh reviewer who had only the requirements and the plan: the trunks to
the top's trees (merge, packet buffer, west and east always-on registers)
sized from their trees' routed latency, with the east always-on group on a
trunk in place of its delay stages, and the lane's cclk_aon window moved
into its constraints as a clock of its own. The figures of the cases come
from the plan's tables of the earlier routed top. The cases are listed
below.

=====  ==========================================  ========  ==========================================  ==============================
id     failing case                                severity  fix or reason                               covered by
=====  ==========================================  ========  ==========================================  ==============================
D1     The packet buffer's own tree spreads over   serious   split the buffer region (bank column and    partly fixed: on the release layout the
       164 ps at SS (267 ps mean below its trunk             spine part) and the east always-on group    buffer's 2,009 registers lay at 471.2 to
       end), so no trunk length balances it: the             into sub-trees with matched trunks of       653.8 ps at SS below a trunk end at 239.3
       rule asks for a trunk shorter than its                their own, each tree's own spread at most   ps (runs/top_eco_6.rst); the 16 latest,
       direct path, and its latest register                  30 ps at SS; check latest register and      in the spine, now take their clock from
       reaches 631.1 ps against 595                          skew, not only the mean                     the region's root net (clock_retap.tcl)
                                                                                                         and the region spans 409.0 to 540.2 ps,
                                                                                                         insertion 553.7 ps (runs/top_eco_7.rst);
                                                                                                         409.0 to 533.9 ps and 553.0 ps on
                                                                                                         main's layout (runs/make_signoff_2.rst);
                                                                                                         the split is open
D2     0.37 ps/um is the trunks' average delay     serious   size each top trunk on the fit (wire and    partly fixed: the trunk stage sizes on
       per um, not the delay that added wire                 repeaters), give it the lanes' repeater     the fit and the lanes' routed tree mean;
       costs: a fit of the routed trunks gives               spacing, and iterate on the measured        on the release layout the region means
       0.141 ps/um and 27.1 ps per repeater at               routed trunk delay to within 5 ps of the    are 450.8 to 460.5 ps for the lanes,
       SS, so a trunk sized by 0.37 ps/um misses             lanes' mean at SS and FF                    479.0 ps for merge and 455.2 ps for the
       by up to about 50 ps                                                                              top's always-on tree at SS (252.3 to
                                                                                                         258.7, 276.4 and 268.7 ps at FF,
                                                                                                         specification section 5.7); the
                                                                                                         iteration is open
D3     A lane's cclk_aon tree arrives 32.5 to 48   serious   size the lane's cclk_aon delay on routed    make check-lane-tree on the lane of
       ps after its cclk tree on routed wires, so            wires so that the two tree means lie        runs/hca_lane_route_7.rst, where the
       the in-context skew of a partition is                 within 10 ps at SS and FF, checked on the   sizing is in the stage chain: cclk_aon
       about 96 to 104 ps against 80 ps                      routed lane                                 mean 7.0 ps before the cclk tree's at
                                                                                                         SS (7.6 ps at FF in the stage's
                                                                                                         reading), cclk skew 16.7 ps; closed:
                                                                                                         on the top built on it the lanes'
                                                                                                         skew is 71.7 to 74.9 ps against 80
                                                                                                         (make check-clock-latency,
                                                                                                         runs/make_signoff_2.rst)
D4     The far enable hop has no margin in the     moderate  budget the hop against the latest enable    setup at SS on the routed top; closed:
       plan's budget, and a far enable register              register arrival and judge it on routed     passes on the release layout, +2.4 ps
       up to 29 ps after its tree's mean leaves              wires                                       worst (runs/top_eco_6.rst)
       the hop at -29 ps
D5     The -60/+60 ps window counts the OCV of     minor     size the window from the part above the     kept at 60 ps, which is
       the lane's own tree, which the lane's                 pins per corner (about 40 ps at SS and 30   pessimistic and passes
       sign-off derates already, about 17 ps at              ps at FF)                                   (runs/hca_lane_route_4.rst)
       SS and 10 ps at FF
D6     With cclk_aon a clock of its own, a scan    minor     the stitch treats cclk_aon as cclk, and     the stitch stage on the built
       stitch by clock would give the 33 always-             the sections name both clocks; the link     lane's placement: 3 x 1,972
       on flops a chain of their own, and plan               FIFO bounds name cclk_aon (done in the      cclk and 629 lclk flops, as
       sections 2, 8.4 and 8.7 still name one                constraints)                                built; the plan's text open
       clock
D7     Plan text still gives the earlier trunk     minor     update sections 5, 5.4 and 5.6 with the     sections 5, 5.4 and 5.6
       lengths, corridor and riser counts and the            trunks as drawn                             updated; the corridor and
       delay-stage balance                                                                               riser counts in section 5 open
=====  ==========================================  ========  ==========================================  ==============================

6 Review of the reset crossings and truncation windows
======================================================

The mends of the reset crossings, the tag in progress and the truncation
windows (plan sections 3.2 to 3.4, 3.11, 4.5, 4.7 and 4.8, and the interface
sections they touch) were reviewed twice. A first reviewer read the RTL for
every tag held across a quiet spell (rows E1 to E4), and a fresh reviewer who
had only the requirements and the changed plan hunted faults in it (rows E5
to E10). Each case was simulated at the lane's or the top's ports unless the
row says it was reasoned. The cases are listed below.

=====  ==========================================  ========  ==========================================  ==============================
id     failing case                                severity  fix or reason                               covered by
=====  ==========================================  ========  ==========================================  ==============================
E1     CLOSE_LATENCY 127, lane 0 drains 120        serious   the top keeps reports for tags from the     trunc_table (far-flag cases);
       records of tag A, lane 1 reports B =                  cursor to close_tag + 127                   make unit-flags
       close_tag + 127 with the builder's cursor
       2 behind close_tag: the top drops the
       report (window cursor to cursor + 127) and
       B's event leaves without lane_trunc
E2     A CLOSE_LATENCY write of +126 while lane 0  moderate  a write must move close_tag by less than   the rule in interface section 7;
       still drains 60 records: the scan jumps,              128 and leave every held tag within 127     not in any bench, as such a write
       the event splits into three packets and               of it (interface section 7)                 breaks it
       30 events are lost
E3     One write that moves close_tag 128 to 147   minor     as E2                                       as E2
       past a live tag in progress: reported as
       if moved back, T reported at the next word
E4     clu_ready held low for 130 bunches at the   minor     not reachable from the top, whose merge     not run at the top
       lane's pins: done_tag passes held records             tree takes a record a cycle and drops
                                                             none; the lane's own pins do not bound it
E5     A write from close_tag 0x10 to 0x91 with    moderate  as E2 (the move of 129 breaks the rule)     as E2
       tag 0x18 held: the lane reads a move back,
       its scan jumps and the record leaves 130
       bunches later; a move back of 40 with a
       tag 100 ahead does the same
E6     An lclk reset asserted 2 to 3 lclk cycles   minor     interface section 9 promises a mark only    the sweep of the commit that
       before cclk_rst_n rises marks nothing in              for a reset asserted after cclk_rst_n       changed section 9
       some phases, where section 9 said it marks            rises; in between either can happen
E7     A hit exactly 128 bunches late is dropped   minor     such a hit breaks the rule of section 1,    none
       and also reported on trunc_tag, because a             which now leaves its outcome undefined;
       scan at close_tag + 1 keeps the window to             the windows are not capped at
       close_tag + 128                                       close_tag + 127
E8     txclk_rst_n falling at a txclk edge: the    minor     reasoned; interface section 12 states that  none
       serializer and the sent count may see the             such a word may be counted on one side
       word differently, so a packet is sent                 only
       twice or lost
E9     far_reach is a concurrent assertion, which  minor     the lane bench also runs under Verilator    make unit-tags-assert
       the Icarus lane bench never checks                    with assertions on
E10    A packet whose pad is cut after a good      minor     interface section 12 states that the        none
       trailer is sent again, so the receiver                receiver can see that event twice
       sees the event twice
=====  ==========================================  ========  ==========================================  ==============================

The second reviewer also checked these claims and found them sound: the link
FIFO's pointer clears under 60 overlapping reset trials with each of six
synchronizers resolving a cycle late (the same bench fails on the earlier
RTL), the output FIFO's clear step under 40 overlapping reset trials, the
promotion of the lane's ahead bits, the top's window for every lag up to 127
but the case of E7, and the scan lag bound (at most 1,024 records reach the
top one a cycle). Plan section 4.7's argument was corrected on the
reviewer's note that a late request stage and a changed pointer can reach
their synchronizers' outputs at the same edge.
