==========
Run table
==========

Every run that decided something is listed below, with the commit it ran on.
Timing is at SS (0.63 V, 100 C) in func mode unless stated. A dash means the
stage did not produce the figure.

=====  ==========  =============================  ===========  =========  ========  =========  =========  ===========  ==========================
Run    Commit      Stage reached                  WNS (ps)     TNS (ps)   Hold      Overflow   DRC        Area (um2)   Record
=====  ==========  =============================  ===========  =========  ========  =========  =========  ===========  ==========================
S1     379b58d     synthesis, LANES = 1 and 2     +138 ideal   0          +9.9      -          -          4,900.8      ``synth-lanes.rst``
B1     ab05588     RTL bench (backlog)            -            -          -         -          -          -            ``bench-backlog.rst``
P1     ab05588     placement, trial route         +7.8         0          -         0          -          27,262 core  ``placed-grid.rst``
P2     d54ccce     placement, trial route         +19.8        0          -         0          -          27,480 core  this table
P3     6079583     placement (frozen RTL)         +3.6         0          -         -          -          27,480 core  this table
R1     55e8dca     routed, full sign-off          -67.3        -          +10.0     0          0          6,000 cells  ``signoff-r1.rst``
R2     0626763     ECO, full sign-off             -66.0        -          +13.6     0          0          6,007 cells  ``signoff-r2.rst``
R3     5a36274     R2 database, full sign-off     -66.0        -          +13.6     0          0          6,007 cells  this table
R4     2b646df     routed, full sign-off          +22.2        0          +5.9      0          0          5,995 cells  ``closure-r4.rst``
R5     0633142     clean make signoff             -17.7        -17.7      +10.4     0          0          6,055 cells  ``closure-r5.rst``
R6     44173e9     clean make signoff             +18.5        0          +11.3     0          0          6,054 cells  ``closure-r6.rst``
R6b    c91632c     R6 build, eco_final stage      +18.7        0          +1.9      0          0          6,054 cells  ``closure-r6.rst``
R7     a067881     clean make signoff             +18.7        0          +1.9      0          0          6,054 cells  ``closure-r7.rst``
R8     e71a26a     R7 build, tree design 4        +11.2        0          +3.9      0          0          5,973 cells  ``closure-r7.rst``
R9     3b095f3     clean make signoff             +11.2        0          +3.9      0          0          5,973 cells  ``closure-r9.rst``
R9b    56bd90a     R9 build, sign-off steps       +11.2        0          +3.9      0          0          5,973 cells  ``closure-r9.rst``
R10    adbf4cc     clean make signoff             +11.2        0          +3.9      0          0          5,973 cells  ``closure-r10.rst``
R10b   ff38d04     R10 build, eco_final stage     +11.3        0          +3.9      0          0          5,973 cells  ``closure-r10.rst``
R11    ff38d04     clean make signoff             +11.3        0          +3.9      0          0          5,973 cells  ``closure-r10.rst``
R12    56e394e     R10 build, eco_final stage     +11.2        0          +7.4      0          0          5,973 cells  ``closure-r12.rst``
R13    56e394e     stopped in routing             -            -          -         -          -          -            ``closure-r12.rst``
R14    3188984     R10 build, eco_final stage     +29.3        0          +9.6      0          0          5,973 cells  ``closure-r12.rst``
R15    3188984     clean make signoff             +29.3        0          +9.6      0          0          5,973 cells  ``closure-r12.rst``
R16    69d0b5d     clean make signoff             +29.3        0          +9.6      0          0          5,973 cells  ``closure-r16.rst``
R17    e375459     clean make signoff             +29.3        0          +9.6      0          0          5,973 cells  ``closure-r18.rst``
R17b   f908c96     R17 build, trunk stage         +30.0        0          +9.2      0          0          5,973 cells  ``closure-r18.rst``
R18    f908c96     clean make signoff             +30.0        0          +9.2      0          0          5,973 cells  ``closure-r18.rst``
R19    0c0e7b5     clean make signoff             +26.2        0          +0.9      0          13         5,967 cells  ``closure-r19.rst``
R20    75e2865     R19 build, trunk stage         -            -          -         -          -          -            ``closure-r19.rst``
R21    40c2020     R19 build, trunk stage         +25.7        0          +10.1     0          0          5,968 cells  ``closure-r19.rst``
R22    21a9e72     R19 build, trunk stage         +26.0        0          +10.1     0          0          5,968 cells  ``closure-r19.rst``
R23    5e02cb1     R19 build, trunk stage         +17.1        0          +10.1     0          0          5,968 cells  ``closure-r23.rst``
R24    5e02cb1     stopped at the tree stage      -            -          -         -          -          -            ``closure-r23.rst``
R25    5422c11     clean make signoff             +26.0        0          +10.1     0          0          5,968 cells  ``closure-r23.rst``
R26    b272a20     R25 build, trunk stage         -            -          -         -          -          -            ``closure-r23.rst``
R27    2327ff0     R25 build, trunk stage         +26.0        0          +10.1     0          0          5,968 cells  ``closure-r23.rst``
R28    2327ff0     clean make signoff             +26.0        0          +10.1     0          0          5,968 cells  ``closure-r23.rst``
R29    ba514b3     clean make signoff             +26.0        0          +10.1     0          0          5,968 cells  ``closure-r23.rst``
=====  ==========  =============================  ===========  =========  ========  =========  =========  ===========  ==========================

Run R18, a clean ``make signoff`` of commit f908c96 with an empty build
folder, gave SIGNOFF PASS with 29 checks. Run R29 (``closure-r23.rst``) is the database handed over. Commit f908c96 adds a stage
after ``eco_final`` that routes the clock trunk nets by script on M5-M6;
the rule report's trunk misses fell from 2,482 to 23. Run R17b was run
R17's build continued from that stage on with the same scripts, and gave
SIGNOFF PASS with 29 checks. Run R17, a clean ``make signoff`` of commit
e375459 on this machine, repeated R16's verdict and figures
(``closure-r18.rst``). Run R16, a clean ``make signoff`` of commit 69d0b5d with an empty build
folder on a replacement machine, gave SIGNOFF PASS with 29 checks and
figures equal to R15's. Run R15, a clean ``make signoff`` of commit 3188984 with an empty build
folder, gave SIGNOFF PASS with 29 checks, and its final DEF is byte for
byte R14's. Run R14 was R10's build continued
from the ``eco_final`` stage with commit 3188984's script, which makes the
buffers above core_clk's latest sinks stronger (core_clk's insertion delay
at SS passes at 335.7 ps) and repairs hold to the block's margin; run R12
was the same with the hold repair alone (commit 56e394e). The project's
rule report (clock trunks off M5-M6) still fails, so ``make signoff``
fails (``closure-r12.rst``). Run R11, a clean ``make signoff`` of commit
ff38d04 with an empty build folder, gave SIGNOFF PASS with 29 checks, and
its final DEF is byte for byte R10b's. Run R10b was run R10, a clean
``make signoff`` on commit adbf4cc with an empty build folder (SIGNOFF
PASS, 29 checks; its final DEF is byte for byte R9's), continued on
commit ff38d04 from the ``eco_final`` stage on, which slows core_clk's
early clock leaves into the skew window (``closure-r10.rst``). R10b:
SIGNOFF PASS, 29 checks; core_clk's skew at SS passes at 78.5 ps. The project's clock report (insertion delay,
core_clk at SS) and rule report still fail, so ``make signoff`` fails.
Run R9 was a clean ``make signoff`` on commit 3b095f3, whose final DEF is
byte for byte run R8's (``closure-r9.rst``); it ended in SIGNOFF OPEN with
only rtl open, and run R9b, the reports and the sign-off run again in R9's
build on commit 56bd90a (the ``[[retimed]]`` entries), in SIGNOFF PASS.
Run R8 was run R7, a clean ``make signoff`` on commit a067881,
continued on commit e71a26a (tree design 4) from the tree stage on
(``closure-r7.rst``); R7's figures equal R6b's figure for figure.
The stages up to placement of R6 to R15 ran the scripts of R5 (R6's placed
DEF and synthesized netlist are byte for byte R5's, and R7 reproduced
R6b's figures), so the placement figures below hold for them too. The
figures that the sign-off run records, now R29's, are in
``signoff.csv``, and ``routed.png`` is R29's routed layout (``make
picture_routed`` in R29's build).

Run R5 was a clean ``make signoff`` on commit 0633142.
Its placed timing at SS was +117.8 ps on core_clk and +316.5 ps on pma_clk.
Its trial global route on the placed database left no overflow (18.2% of
the routing resources, ``congestion.rpt``, map in ``congestion.png``), and
``placed.png`` is its placement picture (R6 to R8 have the same
placement).

The earlier placement P2 used 19.3% of the routing resources with no
overflow, at 46.6% utilization placed (45.8% at the floorplan) on a core of
205.20 x 133.92 um (``placed_util.rpt``, ``floorplan_budget.rpt``).

Run P3 is the placement of the frozen RTL (core_clk +3.6 ps, pma_clk
+311.2 ps placed at SS). Runs R1 and R2 took it to GDS and through the full
sign-off run. Run R3 repeated the full sign-off
on it with the configuration of commit 5a36274 (the removed ingress register
named under ``[[retimed]]``) and ended in SIGNOFF OPEN: 25 checks pass, and
ir, slack, clocks and electrical fail with every failing item in
``signoff/pending``. In the table, the WNS of runs R1 to R10b is the sign-off
setup slack at SS with extracted parasitics, and Hold the worst hold slack
over the corners. Their DRC column is the router's count. The sign-off DRC
and LVS decks passed in R1 to R3 and R5 to R10b, and R4's DRC findings are in
its record.
