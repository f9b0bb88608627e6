==============================================================================
Runs R12 to R15: the hold margin, stronger late branches, and trunk trials
==============================================================================

Run R12 is ``make signoff`` in run R10's build folder (whose databases up to
the ECO are R10's, and so R11's) on commit 3550f75 with the
``flow/eco_final.tcl`` of commit 56e394e, which repairs hold at the end of
that stage. make's content stamps redid ``eco_final`` and every stage after
it. It took 52 minutes 15 seconds.

Run R13 was ``make signoff THREADS=8`` on a fresh clone of commit 56e394e
with an empty build folder. It was stopped in the routing stage, 40 minutes
in, once the late-branch step below had been tried, and gave no figure.

Run R14 is ``make signoff`` in run R10's build folder on commit 56e394e with
the ``flow/eco_final.tcl`` of commit 3188984, which adds the late-branch
step below (the file's comments were reworded before the commit; its code
is the commit's). make redid ``eco_final`` and every stage after it. It
took 56 minutes 59 seconds.

Run R15 is ``make signoff THREADS=8`` on a fresh clone of commit 3188984
with an empty build folder, signoff 1.6d, beside R14 and a CI run on the
same 15 cores.

Verdicts
========

R12: SIGNOFF PASS, 29 checks pass (``closure-r12/signoff-summary-r12.txt``).
The hold step inserted 2 hold buffers; sign-off's worst hold went from
+3.9 to +7.4 ps at FF (+30.4 ps at SS, +19.4 ps at TT), setup stayed
+11.2 ps at SS, and every other figure equals R11's. The make target fails
on the clock report (372.6 ps) and the rule report, as in R11.

R14: SIGNOFF PASS, 29 checks pass (``closure-r12/signoff-summary-r14.txt``).
The project's clock report passes for the first time
(``closure-r12/clock-routed-r14.txt``): core_clk 270.3 to 335.7 ps at SS,
skew 65.4 ps. The make target fails on the rule report alone (2,482
clock-trunk segments off M5-M6). Scan shift, reset simulation, Vt share
(SLVT 1.48%), floorplan check, views and view cases pass.

R15: SIGNOFF PASS, 29 checks pass, on a clean ``make signoff`` of commit
3188984; its final DEF is byte for byte R14's (section R15 below).

=================================  ==============================================
Figure                             R11 / R14
=================================  ==============================================
Setup, func, SS / TT / FF          +11.3 / +217.7 / +324.5 ps / +29.3 / +245.2 / +319.1 ps
Hold, func, SS / TT / FF           +20.0 / +13.0 / +3.9 ps / +34.3 / +20.9 / +9.6 ps
Setup, shift, SS                   +5,673.7 ps / +5,675.4 ps
core_clk at SS, min-max, skew      294.1-372.6 ps, 78.5 / 270.3-335.7 ps, 65.4
core_clk at TT, min-max, skew      220.4-287.4 ps, 67.1 / 204.0-256.0 ps, 51.9
core_clk at FF, min-max, skew      179.1-241.5 ps, 62.4 / 168.5-217.7 ps, 49.1
core_clk mean at SS                318.4 ps / 302.9 ps
pma_clk at SS, min-max, skew       166.8-186.6 ps, 19.8 (both)
Sign-off clock skew, clock slew    73.9 ps, 49.4 ps / 56.3 ps, 49.4 ps
Worst signal slew at SS            0.2987 ns / 0.2986 ns (limit 0.32)
IR drop VDD / VSS                  1.10% / 1.01% (both)
Power on the workload              91.6 mW (both)
SLVT share                         1.45% / 1.48%
Trunk segments off M5-M6           2,384 / 2,482 (189 nets)
Router violations, DRC, LVS        0, pass, pass (both)
Mutants, all / control             86.7% / 85.0% (both)
=================================  ==============================================

The hold margin
===============

Run R11 ended with +3.9 ps of hold at FF, into ``wdata_in[36]`` of lane 1's
second accumulator macro. The ECO repairs hold to 15 ps on its estimates;
``eco_final`` read +3.94 ps on the ECO's extracted database, so the ECO's
reroute took the rest. A top level's flat timing read hold inside a block 4
to 6 ps worse than the block alone ('signoff help closing'), so the block
keeps 6 ps. ``eco_final`` now repairs hold to 10 ps on its own parasitics,
with the ECO's setup margin, after its other steps and before its reroute.
In R12 it found 2 endpoints under 10 ps and inserted 2 buffers; in R14, 1
and 1.

Stronger late branches
======================

A listing of each late sink's buffers on R11's final parasitics
(sign-off SDC, slow corner) showed 484 sinks after 340 ps. The latest,
``u2_data[70]`` of a lane 1 gate copy at 372.6 ps, came through the port
buffer (74.7 ps, with the 44.9 ps of the specified driver), the root
clkbuf_0 (BUFx12, 122.1 ps), clkbuf_1_0_0 (BUFx8, 155.0), clkbuf_2_1_0
(BUFx8, 192.7), clkbuf_4_4_0 (BUFx8, 239.0), clkbuf_5_9__f (BUFx12, 265.9),
the leaf buffer clkbuf_leaf_44 (BUFx12 with 7 gates, 322.7) and the gate
(ICGx4, 359.1). The accumulator macros' clock buffers came at 347 to 357 ps.
Each of these tree buffers, made BUFx16f alone on that database, took 5.0
to 8.9 ps off the latest sink; BUFx24 took less or made it later, and the
port buffer as BUFx24 made it 6.9 ps later.

The step added to ``eco_final`` (commit 3188984) walks the buffers above
every sink later than 345 ps, root first, and steps each up its drive
(BUFx8, BUFx12, BUFx16f; gates by ICG size), keeping a step while the
latest sink comes earlier by 0.5 ps or more, setup at SS stays at 20 ps or
no worse, hold stays positive and the worst sink slew rises by no more
than 1 ps. A first version that held hold at its value before (3.9 ps)
stopped at the root, and one that held the worst sink slew at its value
before (60.5 ps at SS) stopped at clkbuf_2_1_0; both were stopped at this
step and not run on. In R14 the step made four buffers BUFx16f
(``closure-r12/eco-final-steps-r14.txt``): the root, clkbuf_1_0_0,
clkbuf_2_1_0 and clkbuf_4_4_0, taking the latest sink from 372.6 to
344.8 ps on the stage's parasitics, and setup at SS from +11.2 to +29.9 ps
(R11's worst path runs from an ingress register, whose clock comes through
clkbuf_1_0_0, into a buffer macro). No early leaf then needed slowing for the skew window, so the
HB1xp67 clock buffer of R10b and R11 is gone. After the reroute and the
final extraction the latest sink came at 335.7 ps, a lane 0 accumulator
macro's write clock, and the skew was 65.4 ps.

The insertion delay is still counted from the clock source, through the
specified BUFx2 driver (44.9 ps at SS), with the 5% late derate.

Clock-trunk trials
==================

Six trials routed the 189 trunk nets alone on R11's database
(``closure-r12/trunk-trials.txt``, with the guide-narrowing scripts of two of
them in ``closure-r12/trunk-trials.patch``). None came near the rule: alone
on the global router's guides the trunks left M5-M6 2,364 times against
2,384 among every net, so the misses do not come from congestion; guides
cut to the rule's 80 nm round each pin gave 1,186; guides one free track
wide gave 1,942 and 2,177, since the detailed router did not keep to guides
narrower than a global-routing cell; and obstructions on M2-M4 outside each
pin's window left 409 router violations after 20 iterations. The power
grid's stacks from the rails to the M7 straps put a 54 nm M6 pad at every
rail under each strap, and with the 72 nm spacing to wide metal about one
M6 track in four passes them; the router crossed them on M4 bridges. The
rule stays open in ``signoff/pending``. Routing the trunks by script as
fixed wires, or a grid whose stacks leave the trunk rows' M6 free, is not
built.

In R14 the step's four bigger buffers were legalized and their nets and
their neighbours' rerouted, which took the count from 2,384 to 2,482.

R15
===

R15 ran from 05:03 to 07:27 (144 minutes 30 seconds). SIGNOFF PASS, 29
checks pass (``closure-r12/signoff-summary-r15.txt``). Its placed DEF is
byte for byte R11's, its ``eco_final`` stage printed R14's steps line for
line, and its final DEF is byte for byte R14's, so every figure of R14
above is R15's; the clock report and the sign-off figures equal R14's. The
make target fails on the rule report alone (2,482 trunk segments off
M5-M6). Scan shift (8 chains, 0 errors), reset simulation, Vt share (SLVT
1.48%), floorplan check, views and view cases pass. R15 is the current
database; ``../signoff.csv`` holds its figures.
