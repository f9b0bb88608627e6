======================================
Foraker-FEC Interface Specification
======================================

``foraker_fec`` takes the framer's stream on a 64-bit valid/ready interface in
the core_clk domain and sends codewords and profile replies to the PMA as
64-bit words in the pma_clk domain. Encoding, timing and floorplan are given
in the Foraker-FEC Specification. Every number that a testbench needs is given
here.


1. Ports
========

The ports of ``foraker_fec`` (parameter ``LANES``, 1 or 2, default 2) are
listed below.

=================  ===  =====  ========  =====  ===============================================
Port               Dir  Width  Clock     Edge   Function
=================  ===  =====  ========  =====  ===============================================
core_clk           in   1                south  core clock, 1.0 GHz
pma_clk            in   1                south  PMA clock, 777.6 MHz
core_rst_n         in   1      async     south  core domain reset, low active
pma_rst_n          in   1      async     south  PMA domain reset, low active
test_mode          in   1      static    south  bypasses the reset synchronizers, forces clock gates on
scan_en            in   1                south  scan shift enable
scan_in            in   8                south  chains 0 to 6 on core_clk, chain 7 on pma_clk
scan_out           out  8                south  tied to zero in RTL, stitched after placement
ingress_valid      in   1      core_clk  west   word offered
ingress_ready      out  1      core_clk  west   word taken when valid and ready are both high
ingress_data       in   64     core_clk  west   information or configuration word
ingress_start      in   1      core_clk  west   first word of a packet
ingress_profile    in   4      core_clk  west   profile index, read on a start word only
ingress_type       in   2      core_clk  west   packet type, read on a start word only
egress_valid       out  1      pma_clk   east   word present
egress_data        out  64     pma_clk   east   codeword or reply word
egress_start       out  1      pma_clk   east   first word of a pair, a lone codeword or a reply
egress_reply       out  1      pma_clk   east   word is a profile reply
=================  ===  =====  ========  =====  ===============================================

In the RTL, scan_en and scan_in are unused. The timing mode is set by
test_mode and scan_en (both 0 in func, both 1 in shift).

The two clocks need no phase relation. Each runs at its rated frequency
within ±0.1%, and neither stops while the other runs with codewords in
flight.


2. Ingress stream
=================

2.1 Packets
-----------

A word is taken in a core_clk cycle in which ingress_valid and ingress_ready
are both high. ingress_type and ingress_profile are read only on a word with
ingress_start = 1. Every ingress input is registered on entry, and
ingress_ready comes from a flop through the reset gating of section 5. A word
taken in cycle c reaches the packet decode in cycle c + 1 at the earliest. When
the decode stops, one more word can be taken into a skid entry, after which
ingress_ready is low until the skid entry has moved on. The packet types are
listed below.

=============  ================  ======================================================
ingress_type   Packet            Words
=============  ================  ======================================================
2'b00          codeword          the start word and 2L - 1 further information words
2'b01          profile write     one word, ingress_profile = index,
                                 ingress_data[6:0] = L, other data bits ignored
2'b10          profile read      one word, ingress_profile = index, data ignored
2'b11          unknown           one word, discarded
=============  ================  ======================================================

Information word k of a codeword (k = 0 to 2L - 1) carries information bits
64k to 64k + 63, with ingress_data[b] = information bit 64k + b. The start
word is word 0. Buffer word j is {word 2j + 1, word 2j}.

2.2 Profile table
-----------------

The profile table has 16 entries of 7 bits. Core reset sets every entry to
114, and a PMA reset leaves the table unchanged. A write with L outside
MIN_INFO_WORDS..114 is discarded and the entry is unchanged. A codeword latches its entry's L with its start word.

2.3 Pacing contract
-------------------

The framer must keep the pacing below, so that the departure delay D holds
and no read reaches an unwritten buffer word. S(L) = floor(2.572 x (L + 21))
core cycles is the line slot of a codeword with L information words, and
t(n) is the cycle in which codeword n's start word is taken at the port. A
start word that then waits in the skid entry or behind a busy context keeps
its t(n).

* P1. Codeword n + 1's start word is offered no earlier than t(n) + S(L(n)).
* P2. Every word of codeword n, and every configuration word that follows it
  before codeword n + 1, is offered no later than t(n) + S(L(n)) - 1.
  Configuration packets take stream slots like any other word.
  Configuration words after t(n) + S(L(n)) - 1 are allowed and delay
  codeword n + 1 like a pause.
* P3. ingress_valid and the word stay asserted while ingress_ready is low.
* P4. With ``LANES`` = 1 only, the words of a codeword are not held back
  behind line pace: word k (k = 0 to 2L - 1) is offered no later than
  t(n) + S(L(n)) - 1 - floor(1.286 x (2L(n) - 1 - k)).

Nothing else is asked of the framer. It may pause for any time between
codewords and place the words anywhere inside the slot (early burst, any
spread and, with two lanes, a late burst). P4 exists because one lane needs
up to six cycles for a block that arrives in four, so it cannot absorb a
whole codeword sent at the end of its slot. A framer that also keeps the
line clock (one full-length codeword every 347 cycles) holds line rate.
With ``LANES`` = 1 this holds while the configuration words of a slot number
no more than S(L) - 1 less the lane cycles of the rule in section 2 of the
Foraker-FEC Specification (31 at full length, 28 at L = 111).

A profile read costs one PMA word (1.286 core cycles) on the line. While no
two codeword slots that follow each other carry more than four reads between
them, the buffer absorbs 444 such delays, after which ingress_ready is held
low until the egress has caught up. Replies leave only between pairs, and at
most four go ahead of a pair that is due (section 3.2); once the buffer is
full, pairs leave back to back, so four reads for each pair is the most the
egress carries at line rate. With more, the sixth outstanding read holds
ingress_ready low until the leaving pair has ended (section 4.1), and the
framer falls below line rate, even where the reads average no more than two
a codeword over a longer span. A start word held behind reads takes its t(n)
from the cycle in which it is taken.


3. Egress stream
================

3.1 Codewords
-------------

The egress sends one 64-bit word per pma_clk cycle while egress_valid is high
and has no back-pressure. Codewords leave in pairs. A pair (A, B) is sent as
buffer words A0, B0, A1, B1 and so on, and when one codeword has no more
words the other continues alone. Each 128-bit buffer word is sent as two PMA
words, bits [63:0] first.

The word order of a codeword is listed below.

=================  ==================================================
Buffer word        Contents
=================  ==================================================
0 .. L-1           information words 0 .. L-1
L                  parity word 0 = p(1)[255:128]
L + 1, L + 2       p(2)[127:0], p(2)[255:128]
L + 3 .. L + 18    p(3) to p(10), lower half first
L + 19, L + 20     p(11)[127:0], p(11)[255:128]
=================  ==================================================

egress_start is high on the first PMA word of a pair and of a lone codeword.
egress_valid is low between pairs when no data is due, and low inside a pair
only after an early end (section 4.1) or a reset (section 5). The pair headed by A starts to leave
at max(end of the previous pair, t(A) + DEPART_DELAY) core cycles. B joins
the pair only if its start word was decoded (after any early-end fill) before
the departure and t(B) - t(A) <= PAIR_JOIN_LIMIT (355), and otherwise A
leaves alone and B heads the next pair.

When the egress is idle and no reply goes first, the first word of the pair
is at the port from the third pma_clk rising edge after the core_clk edge
that comes DEPART_DELAY + 6 cycles after the one that took A's start word.
That is 6 core_clk cycles plus 2 to 3 pma_clk cycles (8.57 to 9.86 ns at the
rated clocks) after the core_clk edge DEPART_DELAY cycles after the take, and
the PMA samples the word one pma_clk cycle later.

3.2 Reply word
--------------

A profile read is answered by one PMA word with the fields below.

=================  ============================================
Field              Value
=================  ============================================
egress_valid       1
egress_start       1
egress_reply       1
egress_data[6:0]   L of the entry
egress_data[11:8]  index of the entry
other data bits    0
=================  ============================================

Replies wait in a 4-entry queue and leave in the order of their reads, between
pairs or at once when no pair is leaving. A reply never splits a pair, so it
can leave before codewords that were taken earlier but have not yet departed.
On an idle egress the reply is at the port from the third pma_clk rising edge
after the core_clk edge that comes 6 cycles after the one that took its read
(6 core_clk cycles plus 2 to 3 pma_clk cycles, 8.57 to 9.86 ns at the rated
clocks). With ``LANES`` = 1, a read right behind a codeword can be answered up
to four core_clk cycles later than that (below).

The decode handles at most one read every two cycles. For the order of
replies and pairs, a read therefore counts from the cycle in which the port
takes it, or from two cycles after the read before it counts if that is
later. With ``LANES`` = 1, a read taken in the cycles right after the last
word of a codeword, and each read right behind it, can count up to four
cycles later while the lane frees a block-store entry, and up to nine cycles
later while a backlog in the buffer holds that entry's information words
(two cycles fewer for an even L). A read that counts from less than
DEPART_DELAY cycles after the start word of A was taken is answered before
the pair headed by A, and a later read after that pair. If the previous
pair is still leaving at t(A) + DEPART_DELAY, the replies queued when its
last word is read from the buffer go first instead (Foraker-FEC
Specification, section 4.3). At most four replies go ahead of a pair that is
due, and each delays it by one PMA word. The others follow the pair.


4. Requests that meet
=====================

4.1 Stream and profile table
----------------------------

The outcome of every case in which two requests meet on the profile table or
the stream is listed below.

=======================================  ==========================================================
Case                                     Outcome
=======================================  ==========================================================
Profile write while a codeword of that   the codeword keeps the L it latched. Codewords whose start
profile is in flight                     word is taken after the write use the new L, including a
                                         start word in the very next cycle
Profile read after a write               stream order: the reply gives the written L, or the old L
                                         if the write was out of range
Profile write with L out of range        discarded, entry unchanged
Start word of any type while a           taken at the port at once, with t(n) of that cycle.
codeword still expects words (early      ingress_ready is then low while the block fills the
end)                                     codeword with zero information words, which is then
                                         encoded and sent normally. If the fill ends after its
                                         pair has departed, egress_valid can be low inside that
                                         pair. The start word is then handled as a new packet
Unknown type (2'b11)                     the start word is taken and discarded
Word with ingress_start = 0 outside a    taken and discarded, including the words that follow an
codeword (stray data)                    unknown type
Reply queued when a pair is due          the reply goes first and the pair follows one PMA word
                                         later. At most four replies go ahead of a due pair
                                         (section 3.2)
Reply queued while a pair is leaving     the reply waits for the end of the pair
Five profile reads outstanding           a read is outstanding from the cycle in which the port
                                         takes it to the cycle in which its reply is copied from
                                         the queue into the egress read pipeline, both included
                                         (Foraker-FEC Specification, section 4.3).
                                         ingress_ready is low in every cycle that follows a cycle
                                         with five reads outstanding. Replies leave only between
                                         pairs, so while a pair leaves this can hold
                                         ingress_ready low for the rest of the pair
=======================================  ==========================================================

4.2 Internal resources
----------------------

Requests inside the block meet on the resources below. None of these outcomes
is visible at the ports except as back-pressure on ingress_ready.

======================================  ==========================================================
Resource                                Outcome
======================================  ==========================================================
Buffer macro port                       egress read first, then the solver's parity write, then
                                        the ingress write
Buffer word j of macro n mod 4          codeword n's write of information word j waits until
                                        codeword n - 4 has read its word j, with the ingress held
Buffer word not yet written             the reader waits. This cannot happen inside the pacing
                                        contract, and an assertion flags it
Codeword context (id mod 8)             a new codeword waits, with the ingress held, until
                                        codeword id - 8 has left completely
Accumulator slot                        a codeword's updates wait until the previous codeword of
                                        its slot has been solved
Accumulator read port                   the solver's read first, the lane stalls one cycle
Accumulator row read and written at     the lane forwards the word being written
one edge
Block store full (three blocks, four    ingress_ready low until an entry is retired. An entry is
with ``LANES`` = 1)                     held from the first word of its block until every lane
                                        has issued the block's updates
======================================  ==========================================================


5. Resets
=========

Each domain's reset is asserted at once and released two clocks of that domain
after the pin rises. A reset needs at least two edges of a running clock. No
port transfers a word while its own domain is in reset or flushed, and the
ingress takes no word while pma_rst_n is low. The outcome of each reset alone
is listed below.

=========================  ===========================================================
Event                      Outcome
=========================  ===========================================================
core_rst_n alone           ingress_ready low at once. Every codeword that has not
                           completely left is dropped on both sides, together with the
                           queued replies. egress_valid is low while the PMA side is
                           flushed and may end a pair early. Profile table set to 114
pma_rst_n alone            egress_valid and ingress_ready low at once. The core side is
                           flushed as well, so ingress_ready stays low, and every
                           codeword that has not completely left is dropped, together
                           with the queued replies. The profile table is kept
Both resets                as each alone, with the table set to 114
=========================  ===========================================================

After either reset ends, the flush handshake holds ingress_ready low for about
16 core cycles and egress_valid low for the matching time. The exact count
depends on the phase of the two clocks, so a testbench must wait for
ingress_ready. The ingress then discards words up to the next start word.

An access in the first cycle after each reset ends has the outcome below.

===================================  =============================================================
Access                               Outcome
===================================  =============================================================
Start word offered in the first      not taken in that cycle (ingress_ready is low). Taken when
core cycle after core_rst_n rises    ingress_ready rises and handled as a new packet. A profile
                                     read then returns 114
Data word (start = 0) offered in     taken when ingress_ready rises and discarded
that cycle
Any word offered in the first core   as after a core reset. The profile table keeps its contents
cycle after pma_rst_n rises
First pma_clk cycle after            egress_valid low. The first word given is the egress_start
pma_rst_n rises                      word of a codeword, pair or reply taken after the flush
===================================  =============================================================

The first core cycle after a pin rises is the one that ends with the first
core_clk rising edge after the rise, and the first pma_clk cycle likewise.


6. What is free
===============

The testbench must accept any choice in the cases below.

* The cycles in which ingress_ready is low for back-pressure, outside the
  cases of sections 4 and 5, as long as a framer that keeps the pacing
  contract and the line clock reaches the mean spacing of 347 cycles.
* The exact pma_clk cycle at which a pair or reply starts, within the two
  synchronizer stages of the crossing. The order of pairs and replies is not
  free.
* The length of the flush after a reset (about 16 core cycles).
* The words that a reset cuts off, and whether a codeword taken in the cycles
  before a reset leaves at all.
