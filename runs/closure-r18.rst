==============================================================================
Runs R17 to R18: clock trunks routed by script on M5-M6
==============================================================================

The rule report's one open class was the clock trunks: 2,482 segments of
the 189 trunk nets (clock nets that clock no register or macro directly)
lay off M5-M6, 85% of them pin-access pieces within 0.5 um of a pin
(``closure-r16.rst``). Six trials on the detailed router's guides had
missed (``closure-r12/trunk-trials.txt``); the one approach not built was
routing the trunks by script as fixed wires. These runs build it.

Run R17: the baseline on this machine
=====================================

Run R17 is ``make signoff THREADS=8`` of commit e375459 in an empty build
folder (14:55 to 16:03). SIGNOFF PASS, 29 checks, with every figure of
R16 (setup +29.3 ps at SS, hold +9.6 ps, core_clk 335.7 ps and 65.4 ps of
skew at SS); the make target failed on the rule report alone, 2,482
trunk segments, as in R14 to R16.

The trunk stage
===============

A stage between ``eco_final`` and ``finish`` (``make trunks``):

1. ``flow/trunk_nets.tcl`` lists the trunk nets, with the test the rule
   report uses (``flow/clock_trunks.tcl``, which the rule report now
   sources).
2. ``flow/trunk_route.py`` (OpenROAD's Python on the ``eco_final``
   database) gives each pin of a trunk net a via stack V1-V4 from its M1
   shape to an M5 landing, the M2, M3 and M4 pads on their tracks at
   minimum area and inside the rule's 80 nm window, and joins the landings
   of each net by a maze search over the M5 and M6 track crossings (M5
   vertical, M6 horizontal). Every other shape is an obstacle at the
   technology LEF's spacing: side, end of line, wide metal, corner and the
   end-of-line keep-out. Where signal wires stand on every stack of a pin,
   or on its M5 landing, the stack that displaces the fewest of them (at
   most three, clock leaf nets counted three times) is taken and those
   nets are rerouted. The new wires replace the net's old ones as FIXED
   wires, one path per shape; a net that does not route in full keeps its
   old wire, which then becomes an obstacle for another pass.
3. ``flow/trunks.tcl`` reroutes the displaced signal nets and repairs
   spacing round the new wires with the detailed router, with the trunk
   nets held as the power grid is held (special nets, their wires copied
   as special wires, their cell pins off them for the route), then restores
   them, writes ``6_trunks.odb`` and reports timing on its own extraction.
   Any routing violation left stops the stage.

What the detailed router did with the trunk nets, tried on R17's
``eco_final`` database with the first version of the script:

==========================================  ==================================
Trunk nets during the detailed route        Result
==========================================  ==================================
plain nets, their wire FIXED                DRT-1231 (no access point) on a
                                            trunk pin that its own stack
                                            covers: the router takes FIXED
                                            nets into its workers
special nets, pins on                       0 violations after 5 iterations,
                                            then signal 11 in the router's
                                            write-back of access points
pins off, nets plain                        the router ripped up and rerouted
                                            the FIXED wires, DRT-0255
special nets, pins off (the stage)          0 violations
==========================================  ==================================

Development on R17's database (R17b)
====================================

Each version ran on R17's ``eco_final`` database (``trunk_route.py``
alone, or the stage with ``finish`` and the sign-off run in a copy of
R17's build folder):

================================  ===========  ===========  ======================================
Version                           Trunk nets   Rule report  Sign-off
                                  by script    misses
================================  ===========  ===========  ======================================
no signal wire displaced          93 of 189    -            not run
stack blockers displaced (242)    180 of 189   173          not run
landing blockers too (272)        187 of 189   24           FAIL: routing (V5 cut pairs of one
                                                            net one crossing apart, corner
                                                            spacing M2-M5, M4 end-of-line
                                                            keep-out), drc (V5.S.1-2-3, 9), and
                                                            parasitics (one net split at a
                                                            branch from a via junction)
commit f908c96 (334 displaced)    188 of 189   23           PASS, 29 checks
================================  ===========  ===========  ======================================

The failing version's search counted two steps since the last via by
stepping back and forth on one track, which put V5 cuts of one net 32 nm
apart (33 nm is the rule); the search no longer turns back on a track, and
a net with such a pair is kept. The corner and end-of-line keep-out
rules were added to the stack and grid checks. The wires are written one
path per shape, as the detailed router writes its own, since extraction
split a net whose branches started at via junctions.

Commit f908c96 on R17's database (R17b)
---------------------------------------

``6_trunk_route.txt`` (``closure-r18/trunk-route-r17b.txt``): 188 of the
189 trunk nets routed by script; ``clknet_leaf_116_core_clk`` kept its
router wiring (no M5-M6 path to one of its clock-gate pins); 334 signal
nets rerouted. The detailed route went from 2,232 violations after its
first iteration to 0 after six. The stage's own extraction read setup
+29.98 ps and hold +7.67 ps (``eco_final``'s own: +29.93 and +11.74).

Sign-off on R17b's final database: SIGNOFF PASS, 29 checks. Setup at SS
+30.0 ps, hold +9.2 ps (R17 +9.6), power 91.6 mW, wire length
361,120 um (R17 361,020). The rule report counts 23 misses, all on
``clknet_leaf_116_core_clk``; the rest of the report is clean. The clock
report:

=========  =======  ======  ======  ======  ======  ==========================
Clock      Corner   Mean    Min     Max     Skew    R17 max / skew
=========  =======  ======  ======  ======  ======  ==========================
core_clk   SS       299.9   267.0   327.9   60.8    335.7 / 65.4
core_clk   TT       225.8   200.7   248.1   47.4    256.0 / 51.9
core_clk   FF       186.0   165.2   205.3   40.1    217.7 / 49.1
pma_clk    SS       176.5   163.2   182.1   18.9    186.6 / 19.8
pma_clk    TT       127.8   118.4   131.6   13.1    134.1 / 12.1
pma_clk    FF       101.9   94.3    105.7   11.4    108.2 / 10.4
=========  =======  ======  ======  ======  ======  ==========================

The trunks on M5 and M6 are shorter in resistance than the router's pieces
on M2 to M4, so core_clk's latest sink at SS comes 7.8 ps earlier.

The sign-off deck ran on 66 of the die's 330 windows. Four more sign-off
runs of the drc group alone on R17b's build, with seeds 1 to 4, drew 66
windows each (the draws may overlap, and their union was not counted):
each passed, with no marker outside the classes that stock blocks break
too (``closure-r18/drc-seeds-r17b.txt``).

Run R18: a clean make signoff of f908c96
========================================

Run R18 is ``make signoff THREADS=8`` in the main checkout of commit
f908c96 with an empty build folder, from 18:55 to 20:15 (about 80
minutes, beside a CI run of the same commit that passed in 12 minutes 29
seconds).

SIGNOFF PASS, 29 checks (``closure-r18/signoff-summary-r18.txt``). Its
figures equal R17b's to the last digit and its check lines R17b's line for
line (timings aside). The trunk stage printed R17b's results: 188 of 189
trunk nets routed by script, 334 signal nets rerouted, 2,232 violations
after the detailed route's first iteration and 0 at its end. The make
target fails on the rule report alone: 23 clock-trunk segments off M5-M6,
all on ``clknet_leaf_116_core_clk`` (``closure-r18/rule-report-r18.txt``);
padding and the reserved M7 tracks are clean in the database and the LEF.
The clock report, scan shift, reset simulation, Vt share, floorplan check,
views and view cases pass. ``runs/signoff.csv`` holds R18's figures and
``runs/routed.png`` is R18's routed layout, which is R17b's image pixel for
pixel. R18 is the current database; every figure of R17b above is R18's.

Figures at sign-off (R18): setup at SS / TT / FF +30.0 / +263.0 / +379.3
ps, shift +5,674.3 ps at SS; hold +31.9 / +20.1 / +9.2 ps, the same in
shift; no negative slack anywhere; clock-pin slew at TT 49.4 ps; worst
signal slew 0.2987 ns at SS; IR drop VDD 1.10% (7.67 mV), VSS 1.01%
(7.09 mV); power 91.6 mW at TT; cell area 5,973.3 um2.

What is left
============

One trunk net keeps the detailed router's wiring: the maze search found
no path on M5-M6 from one clock-gate pin of ``clknet_leaf_116_core_clk``
to the rest of the net, since it does not cross signal wires on M5-M6 (it
displaces signal wires only for a pin's via stack and its M5 landing).
A search that may also displace a few signal wires on its path was tried
on R17's database and routed no further net, so it is not in the stage.
The row stays in ``signoff/pending``.
