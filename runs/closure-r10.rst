===========================================================================
Runs R10, R10b and R11: clean make signoffs, and the skew step at eco_final
===========================================================================

Run R10 is ``make signoff THREADS=8`` on a fresh clone of commit adbf4cc
with an empty build folder, signoff 1.6d. It started at 21:12 and ended
at 23:46 (153 minutes 16 seconds), beside the trials below on the same 15
cores.

Run R10b is ``make signoff THREADS=8`` in R10's build folder on commit
ff38d04, which adds the skew step below to ``flow/eco_final.tcl``. make's
content stamps redid ``eco_final`` and every stage after it (finish, the
views, the project's reports and the sign-off run); the stages up to the
ECO are R10's. It ran from 23:46 to 00:41 (55 minutes 39 seconds).

Run R11 is ``make signoff THREADS=8`` on a fresh clone of commit ff38d04
with an empty build folder. It started at 23:21 and ended at 02:02
(161 minutes 17 seconds), beside R10, R10b and a CI run on the same 15 cores.

Verdicts
========

R10: SIGNOFF PASS, 29 checks pass (``closure-r10/signoff-summary-r10.txt``).
This is the first clean ``make signoff`` whose sign-off run passes. Its
final DEF is byte for byte run R9's (and so R8's), and every figure of R9
and R9b holds for it: the rtl check passed at its default draw as in R9b.
The make target fails, since the project's clock report (core_clk at SS:
372.6 ps and 87.1 ps of skew) and rule report (2,386 trunk segments off
M5-M6) fail. Scan shift (8 chains), reset simulation, Vt share, floorplan
check, views and view cases pass.

R10b: SIGNOFF PASS, 29 checks pass (``closure-r10/signoff-summary-r10b.txt``).
The clock report (``closure-r10/clock-routed-r10b.txt``) gives core_clk
294.1 to 372.6 ps at SS, skew 78.5 ps, which passes; insertion delay still
fails, so the make target fails on the clock report and on the rule report
(2,384 trunk segments off M5-M6 on 189 nets: the stage's reroute changed
two). Hold slack fell at SS from +30.8 to +20.0 ps and at TT from +18.8
to +13.0 ps, on registers whose clock the step delays, and stayed +3.9 ps
at FF; setup at SS rose from +11.24 to +11.25 ps. The sign-off run's own
core_clk skew figure went from 82.0 to 73.9 ps. Power 91.6 mW and IR
drop (1.10% / 1.01%) are unchanged at the precision given. Scan shift,
reset simulation, Vt share (SLVT 1.45%), floorplan check, views and view
cases pass.

R11: SIGNOFF PASS, 29 checks pass (``closure-r10/signoff-summary-r11.txt``).
Its final DEF is byte for byte R10b's, so R10b's figures are R11's; its
clock report and rule report give R10b's figures, and the make target fails
on them as in R10b. Scan shift, reset simulation, Vt share (SLVT 1.45%),
floorplan check, views and view cases pass.

===============================  ==========================================
Figure                           R10 (= R9) / R10b (= R11)
===============================  ==========================================
Setup, func, SS / TT / FF        +11.2 / +217.7 / +324.5 ps; R10b +11.3 / +217.7 / +324.5 ps
Hold, func, SS / TT / FF         +30.8 / +18.8 / +3.9 ps; R10b +20.0 / +13.0 / +3.9 ps
Setup, shift, SS                 +5,673.6 ps; R10b +5,673.7 ps
core_clk at SS, min-max, skew    285.5-372.6 ps, 87.1 / 294.1-372.6 ps, 78.5
core_clk at TT, min-max, skew    214.4-287.4 ps, 73.1 / 220.4-287.4 ps, 67.1
core_clk at FF, min-max, skew    175.5-241.5 ps, 66.0 / 179.1-241.5 ps, 62.4
pma_clk at SS, min-max, skew     166.8-186.6 ps, 19.8 (both)
Clock-pin slew at TT             49.4 ps (both)
IR drop VDD / VSS                1.10% / 1.01%; R10b the same
Trunk segments off M5-M6         2,386 (189 nets) / 2,384 (189 nets)
SLVT share                       1.48%; R10b 1.45%
Router violations, DRC, LVS      0, pass, pass; R10b 0, pass, pass
===============================  ==========================================

The skew step
=============

In R9 (and R10) the skew at SS came from a few leaves at the early end:
a per-sink listing of R9's final parasitics put 21 registers between 280
and 290 ps and 313 between 290 and 300, against a latest register at
372.6 ps and 113 registers above 350 ps. The 17 leaf drivers whose
registers all arrived before 296 ps were eleven SLVT gate copies of one to
four solver registers (``lambda_gate``, ``parity_gate``), the SLVT gates
``buffer/clock_gate_0``, lane 0's ``written_gate`` and
``encoder/ingress/clock_gate_1``, and three RVT free-register buffers.

``flow/eco_final.tcl`` now takes each core_clk leaf whose sinks all arrive
before the window (the latest sink less 78 ps: the limit of 80 less a
margin of 2) and slows it a step at a time until they reach it: first by
threshold voltage (SLVT to LVT to RVT), which keeps the footprint, so no
cell moves and no wire is rerouted; then, for a leaf still early, by a
smaller cell, which the stage's legalization and reroute take in. A step
is undone if a sink passes the latest less the margin, the sinks' slew at
SS passes 60 ps (or what it was), hold into the leaf's registers at FF
falls below 6 ps (or what it was), or setup out of them below 20 ps. The
6 ps is the most by which a top level's flat timing read hold inside a
block worse than the block alone (``signoff help closing``).

Trial on R9's database (a scratch copy of R9's build, ``eco_final`` and
``finish`` only, 22:51 to 23:13, 8 threads): 12 leaves stepped by threshold
voltage and 2 by cell, namely ``register_clock_buffer_483052`` BUFx3 to
BUFx2 and ``register_clock_buffer_253029`` BUFx2 to HB1xp67 (4 egress FIFO
pointer registers from 292.1 to 308.1 ps, slew 59.9 ps at SS and 38.4 ps
at TT, hold at FF 7.0 ps). Each leaf's final arrivals were within 0.2 ps
of the stage's prediction: with SPEF parasitics, a master change keeps the
net's parasitics (with a global route's estimate it drops them, as run
R9's record notes). The earliest sink after the step was
``encoder/ingress/reply_length[2]`` at 294.1 ps (predicted 294.2), on a
leaf that straddled the window and was not stepped. Setup +11.25 ps, hold
+3.94 ps, router violations 0. A first version with a hold margin of 10 ps
left the HB1xp67 step undone (hold 7.0 ps) and ended at 80.5 ps. The step
lines of R10b are in ``closure-r10/leaf-steps-r10b.txt``.

Insertion delay does not move: the step only slows early leaves.

Clock tree design 6 (not taken)
===============================

``make clock_nets`` on R9 shows the latest register's clock passing eight
cells: the port buffer (BUFx16f, 29.8 ps), the builder's root (BUFx12,
33.3 ps after 14.2 ps of wire), which drives only the two level-one
buffers, five more tree levels, and the gate copy. Design 6 takes out a
root that drives two loads or fewer and lets the port buffer drive its
loads (``closure-r10/tree-trial-6.patch``, against commit adbf4cc). On R9's
placed database the tree stage's estimate of the mean arrival fell from
318.7 to 303.6 ps. On a global route (``flow/clock_report.tcl`` with
``CLOCK_STAGE=4_1_tree CLOCK_GLOBAL_ROUTE=1``,
``closure-r10/tree-trial-6.txt``) core_clk at SS gave mean 319.7, min
284.3, max 377.9 ps and 93.6 ps of skew, against design 4's 327.6, 291.9,
368.0 and 76.1 on the same judge. The placement estimate took 15.1 ps
off the mean, the global route only 7.9 ps, and there the latest register
came 9.9 ps later, behind the same lane 1 gate copy as in R9; the trial did
not find why. It was not taken further; design 4 stays, and insertion
delay stays in ``signoff/pending`` after six designs.

Files
=====

``closure-r10/signoff-summary-r10.txt``, ``closure-r10/signoff-summary-r10b.txt``,
``closure-r10/signoff-summary-r11.txt``: each check's line of the three
sign-off runs. ``closure-r10/clock-routed-r10b.txt``:
``flow/clock_report.tcl`` in R10b's ``make signoff`` (R10's equals
``closure-r9/clock-routed-r9.txt``). ``closure-r10/leaf-steps-r10b.txt``: the
skew step's lines in R10b's ``eco_final`` log. ``closure-r10/tree-trial-6.txt``
and ``closure-r10/tree-trial-6.patch``: tree design 6.
