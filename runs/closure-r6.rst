=====================================================================
Runs R6 and R6b: ECO for setup and clock slew, last electrical repair
=====================================================================

Run R6 is ``make signoff THREADS=8`` on a fresh clone of commit 1261208,
with an empty build folder, started at 06:21. While its detailed routing
ran (at 07:30, before ``5_route.odb`` was written), the clone was moved to
commit 44173e9. Between the two commits the stages change only in
``flow/eco.tcl``: the ECO always extracts its input (a260019) and runs the
hold-padding swap a second time (44173e9); d0679ca adds a report outside
the stages. Make reads a stage's script when the stage starts, so every
stage up to routing ran from commit 1261208, whose earlier stages are those
of run R5, and the ECO and every later step from 44173e9. The run
ended at 09:05. Synthesis to routing took 1 hour 28 minutes, the ECO 34
minutes (on a machine shared with a CI run), finish, the project's reports
and the views 22 minutes, and the sign-off run about 20 minutes.

Run R6b continues in a copy of R6's build folder on commit c91632c. It
adds the stage ``eco_final`` (commit c435272) after the ECO, so make ran
that stage, finish, the project's reports, the views, the rtl stand-in and
the sign-off run, from 09:05 to 10:28.

What changed from R5
====================

1. Clock-pin slew at TT. A child session at TT
   (``flow/clock_slew_sizes.tcl``) picks a larger driver for each clock net
   whose worst sink is over 55 ps. In R6 one net qualified, the lane 1
   ``u2`` gate copy with four registers over 78 um of M2 and M3 wire; it
   went from ICGx3 to ICGx6p67DC, and its sinks from 68.6 to 48.3 ps in
   that session.
2. Setup at SS. R5 missed by 17.7 ps into lane 0's first accumulator macro
   (``raddr_in[0]``) on a path with three hold buffers, while the hold
   slack at that pin was +101 ps at FF. The ECO now gives each hold buffer
   on a path within 30 ps of setup the fastest delay cell or buffer that
   keeps 15 ps of hold slack through it. In R6 the first pass took 44 of 46
   such buffers to BUFx2 (estimated setup -37.0 to +21.1 ps), and a second
   pass after the ECO's hold repair took the two it had added
   (``eco-log.txt``). After these swaps the timer's incremental worst slack
   read -424 ps where no path was worse than +20 ps, so the delays are
   recomputed before the swaps are checked.
3. The ECO extracts its input every time. It had reused finish.tcl's SPEF
   when newer than the routed database, which on a rerun of the stage (the
   trial below) describes the previous ECO's result.
4. Stand-in for the rtl check, ``make rtl_synth``, and the report
   ``make clock_nets`` (both below).

A trial of items 1 and 2 ran first in R5's build folder (its ECO rerun with
THREADS=6, before item 3): setup missed by 15.4 ps on the same path, where
the ECO's hold repair had put a new HB4xp67 beside one the first swap had
not reached, and 16 pins exceeded the slew limit because that ECO had read
the stale SPEF. The second swap (44173e9) came from it.

Result of run R6
================

The verdict of the first ``make signoff`` in R6 was SIGNOFF FAIL: 25 checks
pass; slack and clocks fail only because their rows in ``signoff/pending``
had nothing left to cover, electrical fails on one pin, and rtl is open
(``signoff-summary.txt``). The project's rule report and clock report fail
as listed below; scan shift, reset simulation, Vt share, floorplan check,
views and view cases pass.

==============================  ==================  ==================
Figure                          R5                  R6
==============================  ==================  ==================
Setup, func, SS / TT / FF       -17.7 / +267.4 /    +18.5 / +265.7 /
                                +338.0 ps           +340.7 ps
Hold, func, SS / TT / FF        +29.6 / +22.1 /     +28.5 / +21.1 /
                                +10.4 ps            +11.3 ps
Setup, shift, SS                +5,639.5 ps         +5,640.0 ps
Clock-pin slew at TT            69.2 ps, 2 pins     48.4 ps, pass
Signal slew at SS               pass                0.3202 ns on 1 pin
                                                    (limit 0.32)
core_clk at SS, min-max         281.5-421.2 ps,     281.7-421.5 ps,
                                skew 139.8          skew 139.8
pma_clk at SS, min-max          168.5-197.7 ps,     168.5-197.7 ps,
                                skew 29.2           skew 29.2
IR drop VDD / VSS               1.10% / 1.01%       1.10% / 1.01%
Power at TT on the workload     91.6 mW             91.5 mW
Placed cells / logic cells      44,741 / 36,382     44,740 / 36,382
rtl check                       667 registers       667 registers
Trunk segments off M5-M6        2,464               2,468
==============================  ==================  ==================

The slew miss is a pin of ``encoder/solver/_12138_``, driven by an OAI21x1
over a net that the ECO's neighbour reroute changed; the ECO had repaired
slew on its estimates before that reroute. The stage ``eco_final`` (commit
c435272) extracts the ECO's database and repairs slew, capacitance and
fanout on those parasitics, then reroutes as the ECO does.

Clock tree
==========

``make clock_nets`` (``clock-nets.txt`` for R6, ``clock-nets-r5.txt`` for
R5's database) gives the late arrival at each clock net's driver input,
driver output and sinks at SS, with its routed length per layer. It
corrects the cause that the R5 record gave. The gated leaf nets are not
what makes the lanes late: they add at most 8 ps of wire in R6 (16 ps in
R5, on the net that the slew fix upsized; the message of commit d0679ca,
which added the report, gave 45 ps, which was a tree net's figure). The tree builder's 136 leaf
buffers drive between 249 and 354 ps after routing, and the 417 gate
copies below them add 23 to 62 ps at SS. The six gates under the latest
leaves (lane 1 ``u3``, lane 0 ``written``, ingress slot 0) drive at 402 to
420 ps. The lane 0 accumulator macros' buffers hang on the leaf
``clknet_leaf_18``: its parent drives at 258 ps, the leaf's input is 45 ps
of wire away at the far end of that net, the leaf adds 50 ps into its seven
loads (its net had about 100 um of M5 and M6 in R5), and the macros
arrive at 373 to 407 ps. The builder's tree and leaf nets run on M5 and M6 (1,876 and 2,353 um), the
gated leaf nets on M2 to M4.

No fourth tree design was built in this session, so insertion delay and
skew stay in ``signoff/pending`` with R6's figures.

rtl check
=========

The rtl check gives the same netlist different verdicts by its random draw.
On R5's final netlist it fails at the default draw (667 of 5,601 registers
not proved, 14 RTL registers without a partner) and passes all 7 items with
``--seed 7``. On R5's databases it passes on ``2_floorplan`` and ``3_gpl``
and fails on ``3_scan``, ``3_place``, ``4_1_tree``, ``4_cts``,
``5_route``, ``6_eco`` and ``final``; it passes on R4's ``3_place``. The
synthesized netlist passes at the default draw, and the sign-off equiv
check proves the final netlist equal to it. R6's final netlist fails the
same way as R5's. Listing the merged registers under ``[[retimed]]`` was
tried on R5's final netlist and did not change the result, so nothing of it
was kept. The rows are now 'tool:' rows, and ``make rtl_synth`` stands in:
the same check on the synthesized netlist (``signoff/foraker_fec_synth.toml``),
which passed (7 of 7 items), and on a copy with one AND gate made an OR
gate, which failed (693 registers), as it must.

Result of run R6b
=================

``eco_final`` extracted R6's ECO database (setup +18.5 ps, hold +11.3 ps
on its own parasitics, as sign-off read them), found 7 slew misses within
its 10% margin, inserted 4 buffers, and rerouted 7 nets and the 83 nets of
their neighbours with no router violation. Its closing report, on the
parasitics from before the reroute, still shows ``_12138_/A2`` at 0.3202 ns;
sign-off reads 0.3176 ns there after the reroute, inside the limit by 2.4 ps.

The sign-off run of R6b ends in SIGNOFF OPEN: 28 checks pass, and rtl is
open on its 'tool:' rows (``signoff-summary-r6b.txt``). The stand-in
``make rtl_synth`` passed (7 of 7 items) and its bad case failed, as it
must. The make target fails, since the clock report and the rule report
fail as in R6 (same figures). Scan shift (8 chains), reset simulation, Vt
share (SLVT 0.47%), floorplan check, views and view cases pass.

===============================  =======================================
Figure                           R6b
===============================  =======================================
Setup, func, SS / TT / FF        +18.7 / +266.4 / +340.5 ps
Hold, func, SS / TT / FF         +28.5 / +21.1 / +1.9 ps
Setup, shift, SS                 +5,620.9 ps
Clock-pin slew at TT             48.4 ps
Signal slew, worst at SS         0.3176 ns (limit 0.32)
core_clk / pma_clk at SS         281.7-421.5 / 168.5-197.7 ps
IR drop VDD / VSS                1.10% / 1.01%
Power at TT on the workload      91.5 mW (77.2 mW in the macros)
Placed cells / logic cells       44,744 / 36,382, utilization 49.8%
Router violations, DRC, LVS      0, pass, pass
===============================  =======================================

The hold slack at FF fell from +11.3 ps (R6) to +1.9 ps, on the path from
``encoder/g_lane[0].lane/update_data[70]`` into ``wdata_in[6]`` of lane 0's
second accumulator macro: ``eco_final`` repairs slew only and does not
look at hold. It passes, but with less margin than the 4 to 6 ps that a
flat top level has read worse than the block alone.

Commit 466c323 moved the ECO stages' shared steps into
``flow/eco_common.tcl``. To check that it changes nothing, the ECO and
``eco_final`` were run again at that commit in a copy of R6's build folder
(THREADS=8): their logs' slack, repair and reroute lines equal R6's ECO and
R6b's ``eco_final`` line for line.
