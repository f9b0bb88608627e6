==============================================================================
Runs R23 to R29: every clock trunk on M5-M6
==============================================================================

Run R22 left 109 clock-trunk segments off M5-M6 on six of the 184 trunk
nets. The trunk script (``flow/trunk_route.py``) kept four nets on the
detailed router's wiring and the trunk stage freed two more for the router:

=============================  ==================================================
Net (R22)                      Cause
=============================  ==================================================
clknet_leaf_110, leaf_88       corner spacing between two pieces of the net's own
                               M5 (35 and 26 nm against 40 nm), never checked
clknet_leaf_115                every via stack at an ICGx8DC CLK pin blocked by
                               the pin's own M2, which counted as an obstacle
clknet_leaf_10, leaf_7         landing walled in by signal wires on M6, so the
                               maze found no path
clknet_5_27__leaf              two drivers in abutting rows competing for the one
                               M3 column beside their output pins
=============================  ==================================================

Commit 5e02cb1 mends each cause for every net: via pads keep the crossings
round the net's own vias free, diagonals included, and each routed net is
checked against every other piece of its own metal, with the grid places at
fault barred and the net routed again; pin shapes on M2 belong to their
trunk net and a stack can start with a V2 on them; a pin that the free grid
does not reach is joined across signal wires, which are rerouted; the V2 may
sit on any M3 track in the rule's 80 nm window, and a net that fails behind
others is routed again ahead of them. On R19's eco_final database the own
metal check fired on the first route of seven nets, and each passed on its
second or third.

Run R23: make signoff of 5e02cb1 on R19's build
===============================================

``make signoff THREADS=8`` on R19's build from the trunk stage on, 09:44 to
10:19 (``closure-r23/trunk-stage-r23.txt``). The script routed 184 of 184
nets in one pass and displaced 37 signal nets, but the stage's raw check
freed two (SIGNOFF PASS, 29 checks; rule report 42 segments on those two
nets, ``closure-r23/signoff-summary-r23.txt``):

* clknet_2_1_0: an M6 via pad ended 42 nm from the corner of a VSS pad that
  lay 16 nm off its side, inside the M6 end-of-line keep-out (CORNERONLY,
  48 nm reach, 32.25 nm side). The grid was marked for side, end and corner
  spacing only.
* clknet_leaf_67: the router's check reports an M3 end-of-line keep-out
  between the V2 and V3 enclosures of one stack on an ICGx4 M2 clock pin, 20
  nm apart and joined by the stack's pad. 117 other stacks of the database
  have enclosures 2 to 56 nm apart on one pad and pass, so the script cannot
  model the case.

Commit 5422c11 marks the grid for the keep-out beside a shape's corner on
M5 and M6, and makes the script check its own result: it writes the
database, runs the router's rule check on it in a session of its own, turns
each marker whose nets are trunk nets or supplies alone into a keep-out and
routes every net again, up to three rounds. The trunk stage's raw check
still frees any net that is left.

Run R24, a clean run of 5e02cb1 started at 09:44, was stopped at the tree
stage once R23 had shown the two causes.

Run R25: clean make signoff of 5422c11
======================================

``make signoff THREADS=8`` in an empty build folder, 11:37 to 13:05. The
floorplan database is identical to R19's; the later ones differ in their
bytes, but the trunk script read the eco_final database with the same shape
counts on every layer as R19's (``closure-r23/trunk-stage-r25.txt``). Round
one routed 184 of 184 nets and the check left the three markers of
clknet_leaf_67 alone; round two, with them kept out, routed 184 of 184 with
no marker. The stage freed no net, rerouted 38 signal nets with no routing
violation, and its hold round found 7 endpoints under 10 ps at FF (worst
+0.3 ps) and inserted 7 buffers. The rule report counts no clock-trunk
segment off M5-M6.

Sign-off failed on parasitics alone (SIGNOFF FAIL, 28 of 29 checks,
``closure-r23/signoff-summary-r25.txt``)::

    fail SS: 1 of 45067 loaded nets have no or partial parasitics
    (unrouted or open?): clknet_0_pma_clk

In the SPEF's resistor network of that net, clkbuf_3_2_0_pma_clk/A and 13
nodes of its via stack and entry formed an island apart from the driver,
while LVS, which traces the GDS's metal, passed. The grid run on the
landing's own M5 track passed over the landing, and the entry from the
landing down to the next crossing lay on top of it, so the landing's via
met M5 in the middle of the run. Extraction did not join the two wires,
although both started at that crossing. Commit b272a20 splits every
wire of a trunk net at each point of the net that lies inside it on the
same layer, so that every contact is a shared end point.

Run R26: b272a20 on R25's build
================================

``make signoff THREADS=8`` of b272a20 on R25's build stopped in the trunk
script within five minutes::

    trunk_route.py: pma_clk: 15 points not reached from the driver

pma_clk enters through an M5 port, whose centre is the root of the net's
encoding. The split put that point inside a grid run, and the step that
merges straight runs into one shape then dropped it. Commit 2327ff0 never
merges a port's landing away.

Run R27: 2327ff0 on R25's build
================================

``make signoff THREADS=8`` of 2327ff0 on R25's build from the trunk stage
on (``closure-r23/trunk-stage-r27.txt``). As in R25, round one left the
three markers of clknet_leaf_67 and round two none; 184 of 184 nets routed
by script, 38 signal nets rerouted, no net freed, no routing violation, and
the hold round inserted 7 buffers (worst hold at FF +0.3 ps before it,
+10.1 ps after). SIGNOFF PASS, 29 checks, and every project check of
``make signoff`` passes; the rule report counts no clock-trunk segment off
M5-M6 (``closure-r23/signoff-summary-r27.txt``). Every one of the 184 trunk
nets in the flow's own extraction reaches all its pins.

=================================  =====================  =====================
Figure                             R22 (21a9e72)          R27 (2327ff0)
=================================  =====================  =====================
Setup, func, SS / TT / FF          +26.0 / +269.0 /       +26.0 / +271.3 /
                                   +349.6 ps              +349.9 ps
Hold, func, SS / TT / FF           +24.8 / +16.6 /        +25.0 / +16.8 /
                                   +10.1 ps               +10.1 ps
core_clk at SS, max / skew         345.7 / 58.6 ps        345.6 / 59.1 ps
pma_clk at SS, max / skew          181.3 / 13.2 ps        181.5 / 13.4 ps
Clock pin slew at TT               42.2 ps                42.1 ps
Worst signal slew at SS            0.2925 ns              0.2925 ns
IR drop VDD / VSS                  1.10 / 1.01%           1.10 / 1.01%
Power on the workload              91.5 mW                91.5 mW
Placed cells, cell area            44,109, 5,967.6 um2    44,109, 5,967.6 um2
Mutants, all / control             86.7 / 80.0%           86.7 / 80.0%
Trunk segments off M5-M6           109 (6 nets)           0
=================================  =====================  =====================

Run R28, a clean ``make signoff`` of 2327ff0 in an empty build folder,
13:26 to 15:02, gives SIGNOFF PASS with 29 checks, every project check
passing, no clock-trunk segment off M5-M6, and R27's slacks (setup +26.0 ps
at SS, hold +10.1 ps at FF) and clock report (core_clk 345.6 ps latest at
SS, 59.1 ps of skew).

Run R29: clean make signoff of ba514b3
======================================

Run R29 is a clean ``make signoff THREADS=8`` of ba514b3 (whose design
inputs are those of 2327ff0) on a new machine in an empty build folder,
16:15 to 17:50. It gives SIGNOFF PASS with 29 checks, and every project
check passes (``closure-r23/signoff-summary-r29.txt``). The figures it
writes to ``runs/signoff.csv`` are R27's, figure for figure (the file is
unchanged), and its clock report and rule report totals equal R27's. Its
trunk stage's summary lines equal R27's apart from the seconds
(``closure-r23/trunk-stage-r29.txt``): 184 of 184 trunk nets routed by
script, the same three M3 end-of-line markers on clknet_leaf_67 kept out in
the second round, 38 signal nets routed again, 7 hold buffers, and 0
violations after the detailed route. Its database is the one handed over,
and ``runs/routed.png`` is its layout picture (``make picture_routed`` in
R29's build).

Not run
=======

DRC seeds other than the sign-off's default were not run on R23 to R29.
The M3 end-of-line marker of clknet_leaf_67 is avoided by the check rounds,
not explained: the script's model of the rule does not predict it.
