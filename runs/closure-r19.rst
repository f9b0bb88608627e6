==============================================================================
Runs R19 to R22: the repaired ingress laid out and signed off
==============================================================================

Three RTL repairs (commits 2aad350, 4efc290 and 07408ec: block store depth
with one lane, the ingress closed across a short PMA reset, reply slots
before a word is taken) and the finish stage's declared input (0c0e7b5)
needed the block laid out again. Only 4efc290 and 07408ec change the
netlist at ``LANES`` = 2.

Run R19: clean make signoff of 0c0e7b5
======================================

``make signoff THREADS=8`` in an empty build folder on a new machine, 04:03
to 05:39. SIGNOFF FAIL on two checks (``closure-r19/signoff-summary-r19.txt``):

* crossings: the egress FIFO's core-side pointer synchronizer is cleared
  through core_flush, which now takes ``reset_ctrl.pma_pin_request``, and the
  crossing entry did not name that flop under ``gated_by``.
* routing: 13 markers, all on trunk nets routed by ``flow/trunk_route.py``
  (``closure-r19/routing-violations-r19.txt``): end-of-line keep-out on M4
  against VDD and VSS, on M5 between two trunk nets, and corner spacing on
  M5 within one net. The trunk stage holds those nets fixed during the
  detailed route, so the router never repairs a rule broken between two held
  nets, a held net and the grid, or inside one held net.

The clock tree came out different from R18's. Before the last repair stage
core_clk's latest sink at SS read 425.6 ps with 2,790 sinks after 345 ps
(``closure-r19/eco-final-r19.txt``), against 372.6 ps in R11. The routed
nets of the west half had detoured: clknet_1_0_0 carried 119 um of wire for
two loads 31 um away, and clknet_4_2_0 100 um for two loads 16 um away. The
stage's reroute of the three buffers it made stronger took those nets to 51
and 35 um, and the trunk stage rerouted the rest on M5-M6, so the final
clock report read 345.8 ps and 58.6 ps of skew at SS, a pass within 4.2 ps
of the limit. Hold at FF fell from the last repair stage's +10.1 ps to
+0.9 ps after the trunk stage (into ``buffer/bank[1]`` addr_in[0]), which
sign-off passes but which is under the 6 ps that the block keeps for a top
level (Specification, section 9).

Run R20: raw rule check in the stage's session
==============================================

Commit 75e2865 runs the router's rule check on the trunk stage's raw
database and frees one trunk net of each marker whose nets are all trunk
nets or supplies; on R19's raw database the check gave exactly the 13
markers of R19's sign-off, and freed five nets. R19's build was continued
from the trunk stage on. The five freed nets came out with no wire at all
(no parasitics, LVS opens), and three held nets shorted signal nets
(``closure-r19/signoff-fails-r20.txt``). The check had run in the stage's
own session and left the router's state behind for the detailed route. The
run was stopped in sign-off.

Run R21: make signoff of 40c2020 on R19's build
===============================================

Commit 40c2020 runs the raw check in a child session and adds a hold round
to the trunk stage: after the first route the stage extracts its database,
repairs hold to 10 ps with a setup margin of 10 ps (as ``eco_final`` does),
and routes the new cells' nets with the trunk nets held. The nets are held
before the incremental global route starts; in a trial with them held after
it, clknet_0_core_clk lost its wire. ``make signoff THREADS=8`` on R19's
build reran the trunk stage, finish, the reports and sign-off, 06:17 to
06:59. SIGNOFF PASS, 29 checks (``closure-r19/signoff-summary-r21.txt``);
the make target failed on the rule report alone.

The trunk stage (``closure-r19/trunk-stage-r21.txt``) routed 180 of the
184 trunk nets by script and kept 4, freed 5 for the router, rerouted 295
nets, and left no routing violation in either round. The hold round found 7
endpoints under 10 ps (worst +0.9 ps) and inserted 7 buffers.

=================================  =====================  =====================  =====================
Figure                             R18 (f908c96)          R21 (40c2020)          R22 (21a9e72)
=================================  =====================  =====================  =====================
Setup, func, SS / TT / FF          +30.0 / +263.0 /       +25.7 / +269.0 /       +26.0 / +269.0 /
                                   +379.3 ps              +349.6 ps              +349.6 ps
Hold, func, SS / TT / FF           +31.9 / +20.1 /        +24.4 / +16.6 /        +24.8 / +16.6 /
                                   +9.2 ps                +10.1 ps               +10.1 ps
core_clk at SS, max / skew         327.9 / 60.8 ps        345.8 / 58.6 ps        345.7 / 58.6 ps
core_clk at TT, FF (max)           248.1, 205.3 ps        258.9, 210.2 ps        258.9, 210.2 ps
pma_clk at SS, max / skew          182.1 / 18.9 ps        181.3 / 13.2 ps        181.3 / 13.2 ps
Clock pin slew at TT               49.4 ps                42.0 ps                42.2 ps
Worst signal slew at SS            0.2987 ns              0.2925 ns              0.2925 ns
IR drop VDD / VSS                  1.10 / 1.01%           1.10 / 1.01%           1.10 / 1.01%
Power on the workload              91.6 mW                91.5 mW                91.5 mW
Placed cells, cell area            43,871, 5,973.3 um2    44,109, 5,967.6 um2    44,109, 5,967.6 um2
Mutants, all / control             86.7 / 85.0%           86.7 / 80.0%           86.7 / 80.0%
Trunk segments off M5-M6           23 (1 net)             148 (9 nets)           109 (6 nets)
=================================  =====================  =====================  =====================

The rule report (``closure-r19/rule-report-r21.txt``) counts 148 trunk
segments off M5-M6 on nine nets: the four that the script kept (no via
stack at two pins, no M5-M6 path to two others) and the five freed for the
router.

Run R22: the keep-out on one track
==================================

Three of R21's freed nets broke the end-of-line keep-out with a shape on
the same track, end to end: clknet_leaf_45's M4 pad 44 nm from a VDD pad,
clknet_5_20__leaf's from a VSS pad, and clknet_4_6_0's M5 end 42 nm from
clknet_leaf_39's, against the rule's 48 nm. The script's check took only
shapes whose side gap was zero or more, that is shapes on another track.
Commit 21a9e72 takes shapes on the same track as well. ``make signoff
THREADS=8`` of that commit on R19's build reran the trunk stage and what
follows, 07:13 to 07:54 (``closure-r19/trunk-stage-r22.txt``,
``closure-r19/signoff-summary-r22.txt``). The script routed the same 180
nets, the raw check freed two, and the hold round again inserted 7
buffers. SIGNOFF PASS, 29 checks, with the figures above; the rule report
counts 109 segments on six nets (``closure-r19/rule-report-r22.txt``). The
two nets still freed, clknet_leaf_110 and clknet_leaf_88, break corner
spacing between two of their own M5 shapes on neighbouring tracks (35 and
26 nm against 40 nm), which the script does not check within one net.

Not run
=======

DRC seeds other than the sign-off's default were not run on R21 or R22.
The script does not check corner spacing within one net and finds no
route for four nets, so the rule report's count stays open in
``signoff/pending``. No clean run of commit 21a9e72 from an empty build
folder was made; R22's stages up to ``eco_final`` are R19's, from inputs
of the same content.
