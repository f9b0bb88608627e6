==========================
Foraker-FEC Specification
==========================

Foraker-FEC is the downstream LDPC encoder and codeword interleaver of one
50G-PON OLT port. It takes the framer's information stream on a 64-bit
core-clock interface, encodes every codeword with a quasi-cyclic LDPC code of
256-bit circulants, shortens it to the length of its ONU profile and sends
codewords in interleaved pairs to the PMA as 64-bit words on the PMA clock.

The block is one flat hardened level, ``foraker_fec``, in ASAP7 at 1.0 GHz.
It holds about 48,000 instances and 12 SRAM macros (four 256x128 buffer macros
and eight 64x64 accumulator macros with the default ``LANES`` = 2). The ports
and packet formats are given in the Foraker-FEC Interface Specification.

Data flows from west to east. The ingress unit parses the stream and assembles
256-bit information blocks. One or two update lanes rotate every block by its
circulant shifts and accumulate it into per-row parity accumulators. The
parity solver then derives the parity blocks and writes them to the codeword
buffer, which sends each pair of codewords out through an asynchronous FIFO
and a 128-to-64 gearbox.


1. Code and rates
=================

1.1 Code
--------

The circulant size is Z = 256. The base matrix has 12 block rows and 69 block
columns. Columns 0 to 56 carry information and columns 57 to 68 carry the
parity blocks p(0) to p(11).

For a 256-bit vector v (bit 0 is the LSB) and a shift s in 0..255, the
rotation is rot(v, s)[i] = v[(i + s) mod 256], so the circulant P^s applied to
v gives rot(v, s). In SystemVerilog this is ``(v >> s) | (v << (256 - s))``.

The shift of row r in information column c is h(r, c), or -1 for a null
block. Information block u(c) holds information bits 256c to 256c + 255. The
row accumulator of row r is::

    lambda(r) = XOR over every c with h(r, c) >= 0 of rot(u(c), h(r, c))

The parity part has the dual-diagonal form of the reference method
(Desenvolvimento e Implementação de uma Arquitetura de Codificador de Canal
LDPC para o Padrão IEEE 802.22 WRAN (Super Wi-Fi) em ASIC, section 3.5).
Parity column p(0) has shift X at row 0, shift 0 at row K0 and shift X at
row 11. Each column p(j), j = 1 to 11, has an identity at rows j-1 and j.
With X = 198 and K0 = 10 from the generated matrix package (section 2), the
encoding equations are::

    p(0)   = lambda(0) XOR lambda(1) XOR ... XOR lambda(11)
    p(1)   = lambda(0) XOR rot(p(0), X)
    p(i+1) = p(i) XOR lambda(i) XOR (p(0) if i = K0, else 0),   i = 1 .. 10

The first equation is the sum of all twelve rows, in which rot(p(0), X)
appears twice and every p(j), j >= 1, appears twice. The last row gives the
check lambda(11) XOR rot(p(0), X) XOR p(11) = 0, which the model and the
testbench use together with the full syndrome H x c = 0 of every codeword.
Note that p(0) is also the XOR of every rotated update of the codeword, which
is how the solver builds it (section 7).

1.2 Shortening and puncturing
-----------------------------

A codeword carries L information words of 128 bits, with L between
MIN_INFO_WORDS and 114. Information bits 128L to 14591 are zero and their
updates are skipped. The codeword uses NB = ceil(L/2) information blocks, and
when L is odd the upper 128 bits of block NB-1 are zero.

The transmitted codeword is information bits 0 to 128L-1 followed by parity
bits 384 to 3071. Parity block p(0) and the lower half of p(1) are punctured.
A codeword therefore occupies L + 21 buffer words of 128 bits and 2(L + 21)
PMA words.

1.3 Rates
---------

The table below gives the figures at full length and the line timing that the
schedule is built on.

=====================================  ===========================================
Quantity                               Value
=====================================  ===========================================
Information bits at full length        14,592 (57 blocks, 114 buffer words)
Parity bits                            3,072, of which 2,688 are sent (21 words)
Transmitted full-length codeword       17,280 bits, 135 buffer words, 270 PMA words
Code rate at full length               0.844
Line rate                              64 bits x 777.6 MHz = 49.7664 Gb/s
PMA word                               1.286 ns
Buffer word on the line                2.572 ns (two PMA words)
Codeword of L words on the line        2.572 x (L + 21) core cycles
Full-length codeword on the line       347.22 core cycles
Ingress spacing at line rate           one full-length codeword every 347 cycles
=====================================  ===========================================

A full-length codeword needs 228 ingress words, so with two lanes each
347-cycle slot leaves 119 ingress cycles for configuration packets. One lane
takes a codeword's words no faster than it retires their updates (section 2),
and configuration words follow those words in the stream. With ``LANES`` = 1
a slot therefore keeps line rate while its configuration words number no more
than floor(2.572 x (L + 21)) - 1 less the lane cycles of the section 2 rule
(31 at full length, 28 at L = 111).


2. Base matrix
==============

The standard's circulant table is not available to the project. The sequencer
therefore holds the project's own table of the shape below, generated by the
committed script ``model/gen_matrix.py`` with a fixed seed. The script writes
the constants package ``fec_matrix_pkg`` (used by the RTL, the testbench and
the model) and the same data as JSON for the model. It refuses, with a message
and a non-zero exit, any table that breaks one of these rules:

* information columns have weights 4 to 6, at most 300 updates in all at
  full length
* rows 0 to 5 form bank 0 and rows 6 to 11 bank 1, and in every column the two
  banks' counts differ by at most one (at most three per bank)
* no four-cycle among the information columns and parity column p(0)
* the per-length rule below holds for every allowed L

One lane must hold line rate at every allowed length. Blocks arrive at most
once every four ingress cycles, so a column costs at least four lane cycles.
The rule for every L in MIN_INFO_WORDS..114 is::

    sum over kept columns c < NB of max(weight(c), 4) + 11 + 4  <=  floor(2.572 x (L + 21))

The 11 counts the solver's reads of lambda(0) to lambda(10), each of which
takes one lane cycle, and the 4 counts the pipeline bubbles at the end of a
codeword. A test in ``tests/cases/`` shows the generator rejecting a table
that breaks the rule.

The package also carries DEPART_DELAY, MIN_INFO_WORDS, PAIR_JOIN_LIMIT,
P0_SHIFT (X) and P0_MID_ROW (K0). The generated table has 300 updates at full length (6 columns of weight 4,
30 of weight 5 and 21 of weight 6). At full length one lane needs 315 of its
347 cycles. The densest profile, the length with the least slack under the
rule, is L = 111, where one lane needs 310 of 339 cycles (29 cycles of slack).
The model checks the rule at ``LANES`` = 1 and 2, and the testbench runs the
densest profile at its own line time. The ``line_rate`` test, which
``make bench_cases`` runs with ``LANES`` = 1 at L = 114 and L = 111, offers
every word at its latest cycle under P4 of the pacing contract and checks
that the start words keep the line slot.


3. Profile lengths
==================

The profile table has 16 entries of 7 bits and resets to 114 in every entry.
A profile length must lie in MIN_INFO_WORDS..114. The upper end is the mother
code. The lower end comes from the buffer, in which codeword n + 4 reuses the
macro of codeword n.

With the framer at line rate and codewords of one length L, codeword n + 4
writes information word j about 4 x 2.572 x (L + 21) + 2j cycles after
codeword n started. Codeword n's word j is read as late as
D + 2.572 x (2j + 1) - f cycles after it started, where f (about 20 cycles)
is the advance that the 8-entry egress FIFO gives the readout over the line.
The write must not wait for the read, or the block back-pressures and loses
line rate. The last word (j = L - 1) is the worst, which gives::

    10.288 x (L + 21)  >=  D - f + 3.144 x (L - 1) + 2.572

With D = 477 (section 4) this holds from about L = 34. The schedule model,
which counts the exact crossing latencies, runs every length at line rate at
both lane counts and takes the shortest one without a buffer stall. It finds
L = 33 clean and a stall at L = 32, so MIN_INFO_WORDS = 33, which the
generator writes into the package.


4. Pair schedule
================

4.1 Departure
-------------

Codewords leave in pairs. A pair (A, B) of consecutive codewords is sent as
buffer words A0, B0, A1, B1 and so on, and when one codeword has no more
words the other continues alone. The pair headed by A starts to leave at::

    max(end of the previous pair, t_A + D)

where t_A is the core cycle in which A's start word was taken and D is
DEPART_DELAY. With D fixed, the egress is the ingress delayed by a constant
while the framer is at line rate, so a change of profile opens no gap.

B joins the pair only if its start word was decoded (after any early-end
fill) before the departure and t_B - t_A <= PAIR_JOIN_LIMIT (355 cycles).
Otherwise A leaves alone and the next pair is headed by B. At line rate B
always joins, and a lone codeword appears only when traffic stops after an
odd codeword or the framer pauses.

The join limit is needed because the framer may pause between codewords. A
B that starts just before A's departure after a pause, and then sends its
words late in its own slot, would be read before it is written whatever the
value of D. The limit is the full-length slot (347 cycles) plus an allowance
of 8 cycles for a start word that is held back by ingress_ready at line rate.

4.2 Derivation of D
-------------------

The pacing contract that the framer keeps is given in the Foraker-FEC
Interface Specification, section 2.3. In short, codeword n + 1 starts no
earlier than t(n) + S(L(n)) and every word of codeword n is offered before
t(n) + S(L(n)), where S(L) = floor(2.572 x (L + 21)).

D must let a pair start before its second codeword has arrived, yet never let
a read reach a word that has not been written. The worst case is a B that
starts as late as the join limit J allows and sends its 2L_B words at the end
of its slot S_B. B's buffer word j is then written about
J + S_B - 2L_B + 2j + w cycles after t_A, where w is the few cycles from
ingress to the buffer write. The earliest reads follow an idle egress. The
readout then reads B's word 0 one cycle after the departure and one B word
every two cycles while the FIFO fills, the pace of the ingress, and after
that one B word per 5.144 cycles. Word 0 is therefore the worst, which
gives::

    D  >=  J + S_B - 2L_B + w - 1

The right side is largest at full length, where J + S_B - 2L_B = 355 + 347
- 228 = 474 cycles, so D is 474 plus the write latency less one. The write
latency w counts from the port, so the ingress port register adds one cycle
to it. The schedule
model runs the latest joining partner with early, late and burst pacings
(line-paced words with one lane) at both lane counts, after an idle egress
and at line rate. It gives DEPART_DELAY = 477, and at 476 a late burst reads
a word before it is written, so 477 is the least safe value.

4.3 Replies
-----------

Profile read replies wait in a 4-entry queue and leave between pairs, or at
once when no pair is leaving. A reply never splits a pair.

A read reaches the packet decode one cycle after the port takes it, or once
the next block-store entry is free, and its reply spends one cycle in the
ingress reply register before it enters the queue. A read that reaches the
decode while that register is full waits one cycle in the hold register, so
the decode handles at most one read every two cycles. A reply therefore
enters the queue three cycles after its read is taken, later by any wait for
a block-store entry, or two cycles after the reply before it if that is
later.

The decode takes a word only while the entry after the current one is free,
a read included. With ``LANES`` = 1 a read right behind a codeword's last
block therefore waits for the oldest held block. The lane issues at most six
updates for that block after the last word, which arrives with two or four
words of its block, and the free and ready logic adds its registered cycles,
so the read waits at most four cycles more for an odd L and two for an even
L. When the egress is behind, the buffer accepts the block's two information
words only as the pair that is leaving is read, and the wait grows to at most
nine cycles (seven for an even L). Reads right behind such a read wait as
long, and no longer.

With an idle egress, the pair headed by A falls due two cycles after
t_A + D, and after a backlog in the cycle after the buffer reads the last
word of the previous pair. A due pair departs in the first cycle in which no
reply waits in the queue, or once four replies have gone ahead of it. Each
reply that goes first delays the pair by one PMA word. A reply that waits for
room in the egress FIFO holds the pair as well, so replies that enter the
queue meanwhile also go first. With an idle egress, a lone read that counts
from a cycle before t_A + D (Interface Specification, section 3.2) is thus
answered before the pair and one that counts from t_A + D or later after it.
After a backlog, a lone read that counts from at least two cycles before the
last buffer read of the previous pair is answered first.

The port takes a word only while every read that it holds in the port
register, the skid entry or the hold register, and the word offered if it is
a read, has a slot in the reply register or the queue (five slots). A read
keeps its slot from the cycle in which the port takes it to the cycle in
which its reply is copied from the queue into the readout's pipeline, which
is the cycle before the reply is written into the egress FIFO. ingress_ready
is therefore low in every cycle that follows a cycle with five reads
outstanding, and a read never waits at the decode for more than one cycle.
Replies leave only between pairs, so while a pair leaves this can hold the
framer for the rest of the pair. That is allowed, because a read costs a PMA
word on the line, and the framer is held before it can offer a start word
behind the reads, so the next codeword's t is taken later and D still holds.
The ``reply_hold`` test of ``make bench_cases`` covers this case.

4.4 Sustained rate
------------------

The egress drains a full-length codeword in 347.22 core cycles. A framer that
offers one every 347 cycles gains 0.22 cycles per codeword, and the gain is
held in the buffer. The buffer is full when codeword n + 4 would write its
last information word before codeword n has read it. At full length with
codeword n heading its pair, this allows a lag of about::

    4 x 347 + 2 x 113 - D - 2.572 x 226 + f  =  1033 - D + f

which is about 576 cycles at D = 477. The schedule model measures 572 cycles,
which is 2,574 codewords (893 us) at the 0.22-cycle gain. From then on
ingress_ready holds the framer back and the mean spacing rises to the
sustained rate of 347.22 core cycles per full-length codeword. The workload
run must therefore offer fewer than 2,574 codewords. It offers 24, which ends
with a lag of about 5 cycles and measures the 347-cycle spacing. A profile read costs one
PMA word (1.286 cycles) on the line in the same way, and the buffer absorbs
444 of them at line rate, at the read rate that the Interface Specification,
section 2.3, gives.


5. Codeword buffer
==================

Codewords are numbered by a 3-bit id in start order, counting from 0 after a
reset or flush. The codeword with id n is held in buffer macro n mod 4. Its
information words sit at addresses 0 to L-1 and its 21 parity words in the
parity region selected by bit 2 of the id.

The buffer address map of every macro is as follows.

==============  ==========================================================
Address         Contents
==============  ==========================================================
0 .. 113        information words 0 .. L-1 of the current codeword
114 .. 127      unused
128 .. 148      parity region 0 (ids 0 to 3)
149 .. 159      unused
160 .. 180      parity region 1 (ids 4 to 7)
181 .. 255      unused
==============  ==========================================================

Successive codewords in a macro use alternate parity regions, so the solver
never waits for the previous occupant's parity to be read.

The buffer keeps eight codeword contexts, one per id and so two per macro
(the codeword being written and the one being read). The fields of a context
are listed below.

=====================  ======================================================
Field                  Meaning
=====================  ======================================================
live                   the id is in use, from its start word until its last
                       word has been read
length                 L, latched with the start word
start cycle            t, the core cycle in which the start word was taken at
                       the port, for the departure
info written           information words written
parity written         parity words written
read progress          next word to be read
=====================  ======================================================

A new codeword needs its own context free, that is codeword id - 8 must have
left completely. Each macro is single-ported, and the port goes to the egress
read first, then to the solver's parity write, then to the ingress write.

Two guards keep the data in order. A read never passes the writes of its own
codeword. The reader waits instead, and an assertion flags the wait, since it
cannot happen inside the pacing contract. An ingress write of codeword n to
information word j waits while the previous occupant n - 4 is live, has
L > j and has not yet read word j. The ingress is back-pressured during that
wait.

The readout pushes at most one entry per core cycle into the 8-entry egress
FIFO while it has room. The PMA side drains one codeword entry every two PMA
cycles and one reply entry per PMA cycle.


6. Update lanes and accumulators
================================

6.1 Pipeline
------------

Each lane retires one circulant update per core cycle. An update carries the
block, the row, the shift, the slot and the first-write flag. The four stages
of a lane are listed below.

=====  ===================================================================
Stage  Work
=====  ===================================================================
U0     update issued by the sequencer
U1     rotation by shifts 1, 2, 4 and 8
U2     rotation by shifts 16, 32, 64 and 128, accumulator read address
       {slot, row} presented at the edge that ends U2
U3     XOR with the read data or the forwarded word, write at the edge
       that ends U3
=====  ===================================================================

The value written in U3 is::

    new = rot XOR (forward ? last_written : (first ? 0 : read_data))

The accumulator macros return the old word when a read and a write of one
address share an edge. The forward flag is a registered compare that is true
when the update in U2 reads the address that U3 writes at the same edge. It
selects the word just written and takes precedence over the first-write flag.

The first-write flag is kept per slot and row. It is set when an update of
that row leaves U2 and cleared for the whole slot when a new codeword starts
in it. An update that finds the flag clear writes its rotated block instead of
accumulating, so no clearing pass is needed, and a row with no update reads as
zero for the solver.

A solver read takes the bank's read port for one cycle. The lane then stalls
U0 to U2, a bubble enters at U2, and U3 always drains.

6.2 Slots and banks
-------------------

Two codewords are in flight in the accumulators, in slot id mod 2. The
accumulator address is {slot, row}, so 12 of the 64 words of a macro are used.
A codeword's updates may start only after the previous codeword of its slot
has been solved.

With ``LANES`` = 2 each lane owns one bank of four macros (rows 0 to 5 in
lane 0, rows 6 to 11 in lane 1, row 6b + k stored at index k). With ``LANES``
= 1 all twelve rows are in one bank of four macros.

The block store of the ingress has three entries with ``LANES`` = 2 and four
with ``LANES`` = 1. An entry is held from the first word of its block until
every lane has issued all the block's updates, the last of them has passed
U1, and the registered free and ready logic of the ingress has seen the
release. That takes about w + 10 cycles, where w is the number of the block's
updates that one lane issues. At line pace a block arrives every 5.144
cycles, so one lane, which issues every update of a column itself, needs the
fourth entry. While every entry is held, ingress_ready is low until one is
retired.


7. Parity solver
================

The solver keeps a 256-bit p(0) register per slot. At U3 it is XORed with
every rotated update of its slot, from all lanes, and it is cleared when a new
codeword starts in the slot. It is ready one cycle after the last update.

After the last information update of a codeword has left U3, the solver reads
lambda(0) to lambda(10) (row r from bank r/6 with two lanes), computes p(1) to
p(11) and writes the 21 parity words to the codeword's macro at one word per
cycle. rot(p(0), X) needs no rotator of its own, since X is a constant and the
rotation is wiring. One recursion step gives two buffer words, so the
recursion steps every second cycle.

The solve must end within 40 core cycles of the cycle in which the last
information update is issued, egress-read stalls on the same macro included.
The solver reads one row per cycle, and a parity word can be written two
cycles after the read of the row it needs. The count without stalls, with T as
the issue cycle of the last update, is given in the table below.

================  ==========================================================
Cycle             Event
================  ==========================================================
T + 3             last update written at the end of U3
T + 4             p(0) ready, read of lambda(0)
T + 4 .. T + 14   reads of lambda(0) to lambda(10), one per cycle
T + 6             parity word 0 (upper half of p(1)) written
T + 2i + 3, + 4   both words of p(i) written, i = 2 .. 11
T + 26            last parity word written
================  ==========================================================

Every egress read of the same macro delays the remaining writes by one cycle.
With a backlogged framer and replies, the schedule model's worst solve is
39 cycles at both lane counts, one cycle inside the bound. An assertion in the
RTL checks the bound, and the backlog run exercises it.


8. Clocks, resets and modes
===========================

8.1 Clocks
----------

core_clk runs at 1.0 GHz and pma_clk at 777.6 MHz (1.286 ns). They are
asynchronous to each other. The only crossings are the egress FIFO (Gray
pointers, two-stage synchronizers) and the flush handshake.

8.2 Reset of one domain
-----------------------

Each domain has its own reset synchronizer, built from two plain flops. Its
output rst_n_d is the second stage, so the reset reaches the flops two clocks
after the pin falls and is released two clocks after it rises. In
``test_mode`` the output is the raw pin. All other flops are plain flops that
take the reset synchronously, and the raw pins reach no flop's data input
except those of the flush requests req_c, req_p and pin_c (section 8.3). A
reset needs at least two edges of a running clock. egress_valid is ANDed with
the raw pma_rst_n and ingress_ready with both raw pins, so neither port
transfers a word from the moment its own domain's pin falls, and the ingress
takes none from the moment pma_rst_n falls.

8.3 Flush handshake
-------------------

A reset of either domain alone flushes both sides of the egress path. Every
signal that crosses from one domain to the other passes two synchronizer
stages. The signals of the handshake are listed below (c is the core side,
p the PMA side).

=========  =================================================================
Signal     Definition
=========  =================================================================
req_c      core flop, set while core_rst_n or rst_n_c is low, cleared once
           ack_c is seen
ack_c      req_c synchronized into the PMA domain and back into core
req_p      PMA flop, set while pma_rst_n or rst_n_p is low, cleared once
           ack_p is seen
ack_p      req_p synchronized into core and back into the PMA domain
pin_c      core flop, set at every core edge that sees pma_rst_n low, held
           until sync(req_p) is seen or rst_n_c is low
flush_c    req_c OR ack_c OR sync(req_p) OR pin_c
flush_p    req_p OR ack_p OR sync(req_c)
=========  =================================================================

flush_c clears the core side of the FIFO, the readout, the buffer contexts,
the lanes, the solver, the ingress parser, the ingress reply register and the
reply queue. The profile table is not flushed and is reset only by core
reset. flush_p clears the read pointer, the gearbox and egress_valid.

A PMA reset can end before req_p has crossed, and pin_c keeps the core side
flushed across that gap. It samples the raw pin on core_clk. A legal pulse
spans two pma_clk edges, which is longer than one core period, so at least
one core edge samples it cleanly, and a first sample caught metastable only
moves the flush by one cycle. The core side is therefore flushed from the
first core edge that sees pma_rst_n low until the handshake has run, and
ingress_ready is low in the first core cycle after pma_rst_n rises. A start
word offered in that cycle is taken when ingress_ready rises after the flush
and handled as a new packet. The ``pma_short_reset`` test of
``make bench_cases`` covers this path.

The core write pointer is reset only when ack_c or sync(req_p) is seen, and
the PMA read pointer only when ack_p or sync(req_c) is seen. A pointer
therefore never jumps while the other side can see it. The pointer
synchronizer flops of a side are held at zero while that side is flushed.
Since req_c is held until it is acknowledged, a core reset of the shortest
legal length (two core edges) still reaches the PMA side.

The ports follow the flush::

    ingress_ready = port_ready AND core_rst_n AND pma_rst_n AND NOT flush_c
    egress_valid  = valid_reg AND pma_rst_n AND NOT flush_p

As a result, a reset of either domain alone drops every codeword that has not
completely left and the queued replies, and the ingress discards words up to
the next start word. The handshake takes two round trips of at most three
edges each way, so ingress_ready returns about 16 core cycles after the core
reset is released. The exact count depends on the phase of the two clocks.

8.4 Modes
---------

Two timing modes are signed off, as listed below.

=====  =========  =======  =========================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  =========================================
func   0          0        core_clk 1.0 GHz, pma_clk 777.6 MHz
shift  1          1        both 100 MHz
=====  =========  =======  =========================================

8.5 Clock gating and scan
-------------------------

Clock gates are ICGx1_ASAP7_75t_R cells behind the ``fec_clock_gate``
wrapper (the tree stage copies and resizes them, section 8.6), with SE tied to ``test_mode`` so that every gate is forced on in
test. Scan is inserted after placement as eight chains. Chains 0 to 6 hold
the core_clk flops and chain 7 the pma_clk flops, so no chain crosses a
domain. The reset synchronizer flops are plain scan flops on their domain's
chains, and the bypass in ``test_mode`` keeps every other flop controllable.
In the RTL, scan_en and scan_in are unused and scan_out is tied to zero.

8.6 Clock tree
--------------

Each domain has an insertion delay of at most 350 ps and a skew of at most
80 ps at every corner. Both are measured at the register and macro clock
pins with the sign-off SDC, so the slow-corner figures carry the 5% late
derate. Clock nets above the leaf drivers route on M5 and M6 only
(section 11).

The core_clk pin is placed on the south edge at x = 90.1 um, under the
middle lane's logic, where the core_clk registers centre. A BUFx16f buffer
at the pin drives a trunk north to the root buffer near the core centre,
and the tree builder makes one balanced tree of SLVT BUFx12 and BUFx8
buffers from there, for the clock gates and the free registers together,
down to leaf clusters of at most 8 sinks within 20 um. Its fanout limit of
8 also makes the H-tree one level deeper than its default. Left to its
default, the builder puts the clock gates on a tree of their own with
clusters of 4 gates up to 168 um across (runs R1 to R7). The
pma_clk pin is placed near the east end of the south edge, under the egress.

The leaf loads are arranged so that every register sits exactly one cell
below a leaf net, as listed below.

=======================  ====================================================
Load                     Arrangement
=======================  ====================================================
Gated registers          each clock gate is split into one copy per cluster
                         of at most 24 registers within 20 um (70 gates give
                         417), placed at the cluster's centroid, sized by its
                         load (SLVT ICGx1 for up to 4 registers to ICGx5 for
                         up to 24) and driving its cluster directly
Free registers           one RVT buffer per leaf net, sized by its load
                         (BUFx2 to BUFx6f)
Macro clock pins         one BUFx12f buffer at each macro, fed from the free
                         branch net within 40 um whose predicted arrival is
                         nearest the registers' mean
=======================  ====================================================

The gates are SLVT because a gate is one cell more on the gated registers'
side: with RVT gates those registers came about 30 ps after the free ones
at SS. The stage also removes the builder's latency-balancing delay
buffers one at a time while the registers below them arrive later than the
rest by more than half a buffer's delay; with one tree, the builder of run
R8 inserted none.

After routing, the last repair stage (``eco_final``) first makes the
buffers above core_clk's latest sinks stronger, on the routed parasitics.
Each buffer above a sink later than 345 ps at SS (the limit less 5 ps for
the reroute and the final extraction), root first, steps up its drive
(BUFx8 to BUFx12 to BUFx16f; a gate to the next ICG size) while the latest
sink comes earlier by 0.5 ps or more, setup at SS stays at 20 ps or no
worse than before, hold stays positive (the stage's hold repair restores
the 6 ps margin after it) and the worst sink slew rises by no more than
1 ps. In run R14 it made four buffers of the west half BUFx16f (the root
and clkbuf_1_0_0, clkbuf_2_1_0 and clkbuf_4_4_0 below it), which the tree
builder had left as BUFx12 and BUFx8.

The same stage then slows core_clk's
early leaves into the skew window on the routed parasitics. Each leaf
driver whose sinks all arrive more than 78 ps (the limit less 2 ps) before
the latest sink steps to a slower threshold voltage of the same footprint,
SLVT to LVT to RVT, and, if still early, to a smaller cell (a buffer down
to BUFx2 and then the HB1xp67 delay buffer, a gate down to ICGx1). A step
stands only while the leaf's sinks stay below the latest one, their slew at
SS within 60 ps, hold into its registers at FF at 6 ps or more and setup
out of them at 20 ps or more. In run R10b it stepped 12 gates by threshold
voltage and two free-register buffers by size; in run R14, after the
stronger buffers, no leaf was early enough to need a step.

The insertion delay and skew as built are given below, from the clock report
on the routed, extracted database of run R10b (the skew step alone, as in
run R11), of run R14 (the stronger buffers as well, as in run R15) and of
run R29 (the trunks routed by script on M5-M6 as well, section 11, and the
RTL of the repairs after the freeze).

===========  ======  ==========================  ==========================  ==========================
Clock        Corner  Routed (ps, R10b)           Routed (ps, R14)            Routed (ps, R29)
===========  ======  ==========================  ==========================  ==========================
core_clk     SS      294 to 373, skew 78.5       270 to 336, skew 65.4       287 to 346, skew 59.1
core_clk     TT      220 to 287, skew 67         204 to 256, skew 52         214 to 258, skew 45
core_clk     FF      179 to 242, skew 62         169 to 218, skew 49         173 to 210, skew 36
pma_clk      SS      167 to 187, skew 20         167 to 187, skew 20         168 to 182, skew 13
===========  ======  ==========================  ==========================  ==========================

In run R29 the latest core_clk sink at SS comes at 345.6 ps, a buffer
macro's clock. Its tree came out of the router with detours on the west
half's upper levels (clknet_1_0_0 carried 119 um of wire for two loads 31 um
away), which the last repair stage's reroute and the trunk stage removed.

The routed core_clk of run R14 meets the insertion delay (335.7 ps) and
the skew limit (65.4 ps) at SS, and at TT and FF. Before the stronger
buffers (run R10b) the latest sink came at 372.6 ps: the per-net report
(``make clock_nets``, run R9) showed the tree's leaf buffers reaching the
latest clock gates at 309 to 326 ps at SS after six buffer levels, and a
gate or a free register's buffer adding 30 to 45 ps. The figure is counted
from the clock source, so it holds the 44.9 ps by which the specified BUFx2
driver brings the edge to the pin at SS.

9. Timing budgets
=================

Timing is signed off at SS, 0.63 V and 100 C for setup, with 5% OCV, a setup
uncertainty of 30 ps and a hold uncertainty of 8 ps. Port budgets count from
the mean clock arrival at the registers. The macros have a typical timing
view only, so they carry a 10% derate, and every figure that rests on them is
an estimate. The block keeps 6 ps of hold at every corner beyond the
uncertainty, since a top level's flat timing can read hold inside a block
4 to 6 ps worse than the block alone; the last repair stage repairs hold to
10 ps on its own parasitics.

The main budgets are derived in the table below.

================================  =========================================
Path                              Budget
================================  =========================================
Ingress input to first register   1000 - 400 input delay - 30 = 570 ps
Register to ingress_ready         1000 - 400 output delay - 30 = 570 ps
Register to egress outputs        1286 - 620 output delay - 30 = 636 ps
Accumulator loop                  1000 - 240 read - 55 write setup - 30
                                  = 675 ps
================================  =========================================

The accumulator loop runs from the macro's read data (218 ps, 240 ps after
derate) through the forward mux and the XOR of U3 to the macro's write data
(50 ps setup, 55 ps after derate). It cannot be split, because the next
update of a row needs the word written in the previous cycle. The ingress
ports are registered on entry, and ingress_ready comes straight from a flop
through the reset and flush gating. The egress outputs come straight from
flops. At most 28% of instances are SLVT. The lane pipeline is chosen so that
the placed slack at the slow corner, with scan, clock gates, OCV and
uncertainty, is within 5% of the period before routing.

``foraker_fec`` is one flat hardened level with no hardened block inside it.
Its own timing is therefore the flat timing, and no budget is shared between
levels inside it.


10. Floorplan
=============

10.1 Size
---------

The die is a 3:2 rectangle of 0.81j by 0.54j um for a whole number j, which
keeps whole rows and sites in the core. The core is inset by a margin of
4.32 um (16 rows) on every side. The floorplan script takes the smallest j
at which standard cells, taps and macros fill 46% of the core, from the
netlist synthesized with the chosen ``LANES``. The die and core are frozen
with the RTL at 213.84 x 142.56 um and 205.20 x 133.92 um.

The sizes are derived in the table below from the ``LANES`` = 2 netlist
(run S1) and its floorplan (run P2).

==============================  ===========================================
Item                            Value
==============================  ===========================================
Buffer macros                   4 x 16.72 x 84 um = 5,618 um2
Accumulator macros              8 x 8.36 x 28 um = 1,873 um2
Standard cells                  4,888 um2 (39,200 cells after synthesis)
Taps (estimate)                 217 um2
Core at 46%                     205.20 x 133.92 um = 27,480 um2, 45.8%
Die at j = 264                  213.84 x 142.56 um
Instances placed                42,337 (taps and end caps included)
==============================  ===========================================

The clock tree and hold repair add instances after placement. The planned
48,000 instances is an estimate, and ``LANES`` = 2 is the setting that comes
nearest it. With ``LANES`` = 1 synthesis gave 28,228 cells, about 33,000
instances with taps by estimate (not placed).

With ``LANES`` = 1 the four accumulator macros of the second bank and one
lane go away, and the core is sized again from that netlist.

10.2 Macro placement
--------------------

Every ASAP7 macro has all its signal pins on M4 along its west edge in R0,
which is its long edge (84 um on a buffer macro, 28 um on an accumulator
macro). Macros are placed in R0 or MY only, so pin shapes stay horizontal on
M4, and every pin edge faces the logic that uses it. Macro origins are placed
on the 48 nm M4 track grid. Each 256-bit or 128-bit word is laid out north to
south in the order of the macros' data pins, so the rotators' crossing wires
run on M3, M5 and M7, and the bit-slice wires run east to west on M2, M4 and
M6.

Each accumulator bank is a column of four macros in R0 east of its lane, with
its pins facing the lane and bit slice 0 at the south. The buffer macros form
two mirrored pairs (MY, channel, R0) against the north edge, the east pair
against the east core edge, and each pair shares one 10 um pin channel. The
solver sits south of the buffer, and the egress FIFO and the pma_clk logic sit
in the south-east corner next to the egress pins.

Every macro has a halo of 2.0 um, and the macros of a bank column are 2.0 um
apart. The hold buffers at the macro inputs and the pin escape are placed in
the lane logic next to each bank and in the buffer channels.

10.3 Width and height sums
--------------------------

The width sum across the core, from west to east, is given below. The two
lanes share what is left after the ingress strip and the buffer.

=====================  =====================================  ===========
Column                 Contents                               Width (um)
=====================  =====================================  ===========
West strip             ingress, profile table, block queue    25.0
Lane 0 and bank 0      30.7 logic, halo, 8.36 macro, halo     43.07
Lane 1 and bank 1      30.7 logic, halo, 8.36 macro, halo     43.07
Halo                   between bank 1 and the buffer          2.0
Buffer                 two pairs of 2 x 16.72 + 10, 3 halos   92.88
Total                                                         206.02
=====================  =====================================  ===========

The logic columns hold about 5,800 um2 of cells once the padding of section
11 (two sites on each padded cell, about 430 um2) and the hold buffers (about
80 um2) are counted, on about 15,000 um2 left after the macros and their
halos. The mean local density of about 38% leaves the rotators room for their
wiring, and each lane has about 30 um for its rotator, stage registers and
hold buffers.

In height, a bank column takes 4 x 28 um of macros and three 2.0 um gaps,
118 um of the 134.46 um core, centred with 16.5 um to spare. The buffer pairs
take 86 um from the north edge with their halo, which leaves 46.5 um below
them for the solver, the readout, the egress FIFO and the gearbox.

10.4 Pins
---------

The ingress pins (73) are placed on the west edge on M4. The egress pins (67)
are placed on the east edge on M4, near the egress logic. The clocks, the
resets, ``test_mode``, ``scan_en`` and the scan pins (22 in all) are placed on
the south edge on M5, with pma_clk near the east end. core_clk is placed at
x = 90.1 um under the middle lane's logic, where its registers centre, with
scan_en and test_mode 2 um to either side of it.


11. Manufacturability rules
===========================

A build-time script applies the chip's rules to the set-up read from the
installed kit. It leaves the kit's files unchanged and only adds
restrictions. The three rules and their checks are listed below.

===================================  ======================================  =====================================
Rule                                 Implementation                          Rule report check
===================================  ======================================  =====================================
Clock nets above the leaf buffers    layer range M5 to M6 for non-leaf       every trunk segment on M5 or M6, apart
on M5 and M6 only                    clock nets in global routing; after     from the via stacks at its pins
                                     the last repair, the trunk nets
                                     routed by script on M5-M6 as FIXED
                                     wires with a via stack at each pin,
                                     checked by the router's rule check;
                                     a net whose wiring still breaks a
                                     rule against another trunk net,
                                     the grid or itself is left to the
                                     router
Cells with five or more signal       placement padding by master, computed   every such instance has a free site
pins padded by one site each side    from the libraries, set before every    on each side
                                     legalization
One M7 track in three reserved       every third M7 track removed and        no block shape, power included, on a
across the whole block               covered by routing obstructions         reserved track or within its spacing
===================================  ======================================  =====================================

Scan flops and every AO22, AOI22 and wider complex gate have five or more
signal pins, so all of them are padded. The rotators are built mostly of such
cells, which is why the padding is counted in the density of section 10.

The M7 pitch is 64 nm, so a reserved track repeats every 192 nm. The abstract
LEF handed to the chip leaves the reserved M7 tracks open rather than covering
M7 with one obstruction, and the rule report checks that LEF as well as the
routed database.


12. Power grid
==============

Signals use M1 to M7, less the reserved M7 tracks. Power uses M1 and M2
followpin rails on every row and vertical straps on M9 over the whole core.
The block is fed over its M9 straps, which are its supply pins.

The strap geometry is given in the table below.

==========================  ============  ==================================
Layer                       Width (um)    Pitch of one net (um)
==========================  ============  ==================================
M1, M2 followpins           0.018         0.54 (every row)
M9 straps                   0.64          2.304 (12 groups of 192 nm)
==========================  ============  ==================================

VDD and VSS straps alternate 1.152 um apart. At a pitch of 2.304 um, three
or four straps of each net cross every 8.36 um accumulator macro and every
6 um strip of rows beside a macro, so no macro pin or rail segment is far
from a stack. Every strap centre lies midway between the two free tracks of
a 192 nm group, so the M7 pad of a stack under it clears the reserved
tracks.

The M2 rails are joined to the M9 straps by one-column via stacks at every
crossing. Each macro supply pin on M4 is joined to the M9 straps above it
by stacks of four cut columns, split on M6 and M7 into columns one track
group apart, since only one V6 or V7 cut fits between two reserved tracks.
Four columns at the 114 nm cut pitch give an M5 pad of 366 nm, as the kit
bars a horizontal M5 edge of any multiple of 48 nm (M5.W.3). Stacks that a
strap only grazes would sit off a group centre and reach a reserved track,
so the grid script removes their M7 pads and upper vias and checks that no
power shape is left on a reserved track. It then counts the stacks that
reach M9 on every macro supply pin and stops if a pin has none. The macro
stack report of run R5, the first built with this grid script, gives 6 to 8
stacks per pin on the buffer macros and 3 or 4 on the accumulator macros.

There is no M8. A wide M8 strap over the rails or over a macro blocks the
stacks of the other net within its 0.5 um spacing, and macro pins beside it
were left without a stack. The core grid keeps a halo of 2.0 um on the pin
sides of a macro and 0.5 um above and below it, so the last rails under a
buffer macro pair keep their stacks.

The static IR-drop limit is 2% of the 0.7 V supply on each rail (VDD and
VSS separately, 14 mV), at the power of the workload run, measured from the
block's M9 straps. The macros are counted at 3.0 mW per buffer macro and
1.2 mW per accumulator macro, which is 21.6 mW for ``LANES`` = 2, on top of
their own Liberty power. A cell in this block sees the chip's drop at the
block's M9 straps plus the block's own drop, so the chip level must hold its
own share to the chip's budget less this block's 2%.

The grid stage's estimate (``make grid_report``) uses the timer's power at
an activity of 0.2 on every net, 92.4 mW in all, which is above the
workload's. On the placed database of run R4 it gave VDD 1.12% and VSS
1.11%. The sign-off check on the routed database of run R8, at the
workload's 91.6 mW, gave VDD 1.10% (7.7 mV) and VSS 1.01% (7.1 mV), which
leaves 0.9 points of the block's 2% as margin (runs R5 to R7 gave the
same).

13. Open items
==============

The open items of the specification are listed below.

====================================  ==========================================
Item                                  State
====================================  ==========================================
Standard's circulant table            the project's own table is used. The
                                      standard's table replaces it when it is
                                      available, and a decoder for the standard
                                      rejects every codeword until then.
====================================  ==========================================
