==========================
Foraker-FEC Design Review
==========================

The architecture was reviewed against the requirements before design work,
by working concrete cases through it, and was reviewed again after the parity
form and the reset scheme were changed. Every finding was fixed in the
Foraker-FEC Specification or given a reason why no fix is possible. Bench runs
are named by their ``+test=`` argument of the top-level testbench.


1. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pair readout ran by the clock. A second codeword held late in its slot and then burst was read before it was written, and old data left with egress_valid high.
     - serious
     - Per-codeword written counts, and a read never passes a write. D is derived under a stated pacing contract, and a late codeword joins a pair only within the join limit.
     - ``+test=late_burst`` (partner started at the join limit with its last word in the last cycle of its slot), RTL assertion, schedule model (latest partner, random pacings)
   * - R2
     - The floorplan put macro pins on a short edge. Banks faced each other's backs across a halo, and the die left no room for channels.
     - serious
     - Macros in R0 or MY only with the pin edge facing the logic, buffer macros as mirrored pairs with a shared channel, width and height sums with halos.
     - CI floorplan check (orientation, pin edges), layout picture in runs/
   * - R3
     - The line-rate budget covered only full length. A table with heavy early columns broke line rate at 40 words with one lane.
     - serious
     - The generator holds the per-length rule at one lane for every length, with each block costing at least four cycles, and finds the densest profile.
     - generator rejecting the bad table in tests/cases/, schedule model at one and two lanes, ``+test=densest``, ``+test=line_rate`` (one lane at L = 114 and L = 111, run by ``make bench_cases``)
   * - R4
     - Rotator wires ran east to west on M6 with the clock trunks, about 1,530 tracks needed against at most 1,750.
     - serious
     - Words laid out north to south, crossing wires on M3, M5 and M7, bit-slice wires east to west.
     - global-route congestion map and layer usage in runs/
   * - R5
     - A die sized from the two-lane netlist gave 38.5% utilization with one lane, and die and core were not told apart.
     - serious
     - LANES is chosen first, the core is sized to 46% from that netlist, and the die is the 3:2 outline with a 4.32 um margin.
     - CI floorplan check (utilization, aspect, margin)
   * - R6
     - After an odd codeword and no more traffic, the last pair waited forever and so did every reply.
     - serious
     - A codeword whose partner has not joined by the departure leaves alone, and replies leave at once when no pair is leaving.
     - ``+test=profiles`` (odd codeword at the end), ``+test=config`` (reads with no traffic)
   * - R7
     - ingress_ready was still high one edge into a core reset, and the write pointer jumped while the PMA side could see it.
     - serious
     - Both ports are gated by their own reset and flush. FIFO pointers are reset only after the other side acknowledges (see S3 and S5).
     - ``+test=core_reset``, ``+test=pma_reset``, crossings check of the sign-off
   * - R8
     - A PMA reset mid-pair left unread words, so the next writer and the next pair waited for each other.
     - serious
     - A reset of either domain drops every codeword that has not completely left, and the ingress discards up to the next start word.
     - ``+test=pma_reset``
   * - R9
     - A new codeword's parity overwrote the previous occupant's unread parity, so the solve waited about 100 cycles.
     - serious
     - Two parity regions per macro, used alternately by successive occupants.
     - ``+test=backlog`` with the 40-cycle solve assertion, schedule model
   * - R10
     - The shift table is the project's own, so a decoder for the standard rejects every codeword.
     - serious
     - None possible, since the standard's table is not available. It stays an open item of the specification. The parity form is now the reference one (see S1).
     - syndrome check of every codeword in the model and the testbench
   * - R11
     - The stock abstract LEF covers all of M7, so the top level sees no free feedthrough track.
     - serious
     - The abstract LEF leaves the reserved M7 tracks open.
     - rule report on the delivered LEF
   * - M1
     - Offers every 347 cycles against a 347.22-cycle drain grow the lag until the measured figure rises.
     - minor
     - The specification states the sustained rate and the workload length that stays inside the buffer slack (2,574 codewords).
     - ``+test=workload``, schedule model
   * - M2
     - Padding and hold buffers were missing from the area budget.
     - minor
     - Both counted in the density and the width sum.
     - CI floorplan check
   * - M3
     - One solver step a cycle needs two buffer writes a cycle.
     - minor
     - The recursion steps every second cycle.
     - ``+test=backlog``, schedule model
   * - M4
     - ASAP7 has no scan flop with an asynchronous reset, so the synchronizers were outside the chains.
     - minor
     - Synchronizers of two plain scan flops whose output is the second stage, bypassed in test_mode. The ports are gated by the raw pins instead.
     - scan shift simulation through every chain
   * - M5
     - Replies had no crossing and never left without traffic.
     - minor
     - Tagged reply entries in the egress FIFO, and each codeword latches its L at its start word.
     - ``+test=config`` (reads while a pair falls due), ``+test=backlog`` (more replies waiting than may go ahead of a due pair)
   * - M6
     - A first-write flag read one stage early loses a block's contribution.
     - minor
     - Forwarding takes precedence, the flag is set as an update leaves U2, and U3 always drains.
     - syndrome check in ``+test=densest`` and ``+test=random``
   * - M7
     - The accumulator loop budget left out the derated write setup.
     - minor
     - Corrected to 675 ps in the specification.
     - setup timing of the sign-off at the slow corner


2. Second review
================

The findings of the review after the change of parity form and reset scheme
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The solver took p(0) = lambda(0), which is the lower-triangular form and cannot encode the reference dual-diagonal parity part.
     - serious
     - The reference form is adopted. p(0) is a running XOR of every rotated update of its slot, ready at the last update, and the solve budget was recounted (26 cycles without stalls).
     - syndrome and row 11 checks of every codeword, ``+test=profiles`` (all-ones information, single blocks in columns of rows 0 and 11), ``+test=backlog`` with the 40-cycle assertion, schedule model
   * - S2
     - With one written-word count per buffer macro, short codewords that overlap in a macro wait for each other and deadlock.
     - serious
     - Eight codeword contexts, two per macro.
     - ``+test=backlog`` (shortest codewords at their own line slot), ``+test=densest``, ``+test=profiles`` (long to short), schedule model at the minimum length
   * - S3
     - A short legal core reset could end before the PMA side saw it, leaving the FIFO pointers inconsistent.
     - serious
     - A request and acknowledge flush handshake holds the request until the other domain acknowledges it.
     - ``+test=core_reset`` (two-edge pulse between pma edges, during a pair and with a start word waiting), crossings check of the sign-off
   * - S4
     - The ingress took codewords while a PMA-only reset held the readout in reset.
     - serious
     - ingress_ready is low from the fall of pma_rst_n and while the core side is flushed, and the ingress then discards up to the next start word. A core_clk flop that samples pma_rst_n holds the core-side flush until the PMA request has crossed, so a short PMA reset cannot open the ingress early.
     - ``+test=pma_reset`` (1 us reset with the framer offering a codeword), ``+test=pma_short_reset`` (short resets at many phases of the rise against core_clk, run by ``make bench_cases`` at both lane counts)
   * - S5
     - One domain's raw reset reached the other domain's running flops without synchronization.
     - serious
     - Every reset signal that crosses a domain passes two synchronizer stages, and a FIFO pointer is frozen until the other side acknowledges.
     - crossings check of the sign-off for the metastability, ``+test=core_reset`` (core_rst_n falling just ahead of a pma edge during a pair), ``+test=pma_reset``


3. Surviving mutants
====================

The default draw of the sign-off mutant check, run on the current RTL with the
current testbench (runs R21 and R22), leaves the eight survivors below (26 of 30 and
16 of 20 caught). The port register's take time loaded in every cycle, a
survivor of the same draw before, is caught by the last phase of
``+test=malformed``, in which a start word waits in the port register through
the zero fill of an early end. The hold term of the core flush request, a
survivor of an earlier draw, is caught by ``+test=core_reset``. Its last phase holds pma_clk low for 40 ns
around a two-edge core reset while a pair leaves, and the bench checks that
ingress_ready stays low until the PMA side has had two edges to take the flush
request (Foraker-FEC Specification, section 8.3).

Each survivor below was tried against the runs on a scratch copy of the RTL
with the mutation made by hand. The table gives the run that comes nearest and
why it misses.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Mutant
     - Nearest run
     - Why it survives
   * - buffer ``live[3]`` stuck at 1 in the next codeword's overwrite guard
     - ``+test=backlog``
     - It acts only when the first information word of a codeword with id 7
       follows the last word of id 6 in the next cycle after id 3 has left,
       and then holds that write for one cycle. No run produced that order,
       and where it occurs the only result is one cycle of back-pressure on
       ingress_ready, which section 6 of the Interface Specification leaves
       free. The backlog figure is the same with and without the mutant.
   * - lane 1 accumulator macro 2 ``ren_in`` stuck at 1
     - none, equivalent
     - A lane uses the bank's read data only in U3 of an update whose read
       was enabled in U2, and the solver only in the cycle after its own read
       of that bank. An extra read in an idle cycle changes the macro's output
       register, but nothing samples it before the next enabled read replaces
       it, so no port can differ. The documents do not define idle reads of
       the accumulator macros, so no check is written for them.
   * - ingress block-store release compare of lane 1 and entry 2 (bit 1 of the
       constant)
     - ``+test=malformed`` (last phase)
     - It frees entry 2 early only when lane 1 releases entry 0 after lane 0
       has released entry 2, that is with lane 0 two whole blocks ahead.
       The last phase of the malformed run ends a one-word codeword at once
       after a late burst, at 24 offsets, so that the zero fill meets the
       solver's reads. Lane 0 then gets one block ahead, with entries 0 and 1
       released when lane 1 releases entry 0, but never two. Bank weights
       differ by at most one per column, and the solver holds lane 0 for six
       reads before it holds lane 1 for five, so a larger lead is not expected.
       Otherwise the mutant delays a free by one cycle. Likely unreachable,
       not proved.
   * - ingress slot compare for slot 3 with ``slot[0]`` stuck at 1
     - none, equivalent
     - It zeroes slot 3 of the block being assembled when word 4c + 2 is
       written. That slot is always written again before the block is
       complete, by word 4c + 3 or by the zero fill of an early end, because
       the last word of a codeword (2L - 1) is odd and so never lands in
       slot 2. No entry is read before it is complete, so no port can differ.
   * - buffer head parity-progress term stuck at 0 (control)
     - ``+test=backlog``
     - The reader then waits for the head's whole parity rather than for
       each word. Inside the pacing contract a head's parity is complete
       about 390 cycles after its start, and the pair cannot leave before
       DEPART_DELAY (477), so the term never decides. Only a framer that
       breaks P2 brings the reader to a partly written head, and the result
       is a longer reader wait, which the RTL assertion flags and no port
       check can judge.
   * - lane 0 ``u2_codeword_last`` inverted (control)
     - ``+test=densest``, ``+test=malformed``
     - The solver may then start once lane 1 has finished. This shows only if
       lane 0 issues an update with data two or more cycles after lane 1's
       last update of the codeword. Blocks with data reach the lanes at most
       once every four cycles (two for the half block of an odd length) and a
       lane needs two or three cycles for one, so lane 0 is at most one cycle
       behind at a codeword's end in every run. Only a zero fill queues
       blocks faster, and its updates do not change the parity. Likely
       unreachable, not proved.
   * - hold term of ``reset_ctrl.pma_pin_request`` stuck at 0 (control)
     - ``+test=pma_short_reset``
     - A legal PMA reset spans two pma_clk edges. With clean sampling, the
       PMA side's request is set at the first of them and reaches the core
       side by the first core edge after the pin rises, which is where the
       raw pin sample drops, so the hold term never bridges a gap. It matters
       only when the first samples go metastable and resolve late, which a
       zero-delay simulation cannot show. A scratch comparison of the two
       versions of the reset block at every core edge, not kept in the
       repository, found no difference at core_flush over about 18,000
       random legal pulses with overlapping core resets and clocks within
       0.1%. Not proved.
   * - buffer ``b_id[0]`` stuck at 0 in the partner's written check (control)
     - ``+test=late_burst``
     - It lets the reader take an odd partner's information words once the
       head is complete. Inside the pacing contract DEPART_DELAY keeps every
       read of the partner behind its write, which the late burst runs at the
       join limit with the last word in the last cycle of the slot. Only a
       framer that breaks P2 brings the reader ahead of a write, and the RTL
       assertion flags that wait, so a passing run cannot reach it.


4. Open observations
====================

The item below was found by reasoning about the interface. It has since been
mended, and the run that covers it is named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Status
   * - A fifth outstanding profile read while a pair is leaving holds
       ingress_ready low, because the reply queue drains only between pairs.
       A framer that keeps P2 could then be held past its own deadline
       through no fault of its own.
     - Mended. The ingress takes a word only while every read that it holds,
       and the word offered if it is a read, has a slot in the reply register
       or the reply queue, so ingress_ready falls before the framer can offer
       a start word behind the reads (Interface Specification, section 4.1).
       The next start word is then taken later and counts its t(n) from that
       take, so D holds. Holding the framer is allowed, since a read costs a
       PMA word on the line and configuration words after a slot delay the
       next codeword like a pause (Interface Specification, section 2.3).
       Covered by ``+test=reply_hold`` at both lane counts, run by
       ``make bench_cases``.
