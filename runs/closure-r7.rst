=====================================================================
Runs R7 and R8: the clean make signoff, and clock tree design 4
=====================================================================

Run R7 is ``make signoff THREADS=8`` on a fresh clone of commit a067881,
with an empty build folder, on a new machine with signoff 1.6d. It started
at 11:04 and ended at 13:47 (162 minutes 49 seconds): synthesis to the
placed database in 14 minutes, the tree 5, routing 43, the ECO 29,
``eco_final`` 21, finish, the project's reports, the views and the rtl
stand-in about 30, and the sign-off run about 20.

Run R8 continues in a copy of R7's build folder, with the tree stage and
everything after it removed, on commit e71a26a, which changes only
``flow/cts.tcl`` (the fourth clock tree design, below) and the report
``flow/clock_report.tcl``. Make's content stamps of synthesis, floorplan,
grid, placement and scan were R7's, so ``make signoff THREADS=8`` ran
from the tree stage on, from 12:09 to 14:39 (149 minutes, beside R7's
later stages on the same 15 cores). Routing took 45 minutes.

Verdicts
========

R7: SIGNOFF OPEN, 28 checks pass, and rtl is open on its 'tool:' rows
(``signoff-summary-r7.txt``). Every figure equals R6b's: setup +18.7 ps
and hold +1.9 ps (FF), core_clk 281.7 to 421.5 ps at SS, 2,468 trunk
segments off M5-M6 (``clock-routed-r7.txt``). The rtl stand-in ``make
rtl_synth`` passed (7 of 7 items) and its bad case failed, as it must. The
make target fails, since the clock report and the rule report fail.

R8: SIGNOFF OPEN, 28 checks pass, and rtl is open on its 'tool:' rows
(``signoff-summary-r8.txt``). The rtl stand-in passed and its bad case
failed. The make target fails on the clock report (core_clk at SS) and the
rule report. Scan shift (8 chains), reset simulation, Vt share, floorplan
check, views and view cases pass in both runs.

===============================  ==================  ==================
Figure                           R7                  R8
===============================  ==================  ==================
Setup, func, SS / TT / FF        +18.7 / +266.4 /    +11.2 / +217.7 /
                                 +340.5 ps           +324.5 ps
Hold, func, SS / TT / FF         +28.5 / +21.1 /     +30.8 / +18.8 /
                                 +1.9 ps             +3.9 ps
Setup, shift, SS                 +5,620.9 ps         +5,673.6 ps
core_clk at SS, min-max          281.7-421.5 ps,     285.5-372.6 ps,
                                 skew 139.8          skew 87.1
core_clk at TT, min-max          209.1-324.8 ps,     214.4-287.4 ps,
                                 skew 115.7          skew 73.1
core_clk at FF, min-max          169.9-272.1 ps,     175.5-241.5 ps,
                                 skew 102.2          skew 66.0
pma_clk at SS, min-max           168.5-197.7 ps,     166.8-186.6 ps,
                                 skew 29.2           skew 19.8
Clock-pin slew at TT             48.4 ps             49.4 ps
Signal slew, worst at SS         0.3176 ns           0.2987 ns
                                 (limit 0.32)
IR drop VDD / VSS                1.10% / 1.01%       1.10% / 1.01%
Power at TT on the workload      91.5 mW             91.6 mW (77.2 in
                                                     the macros)
Placed cells, utilization        44,744, 49.8%       43,871, 49.5%
SLVT share                       0.47%               1.48%
Trunk segments off M5-M6         2,468 (171 nets)    2,386 (189 nets)
Router violations, DRC, LVS      0, pass, pass       0, pass, pass
Mutants, all / control           86.7% / 85.0%       86.7% / 85.0%
===============================  ==================  ==================

The setup figure at SS is the sign-off check's worst path in both runs, from
the ingress into the first buffer macro's ``wd_in[71]``. The hold figure at
FF in R8 is into ``wdata_in[36]`` of lane 1's second accumulator macro.

Clock tree design 4
===================

R7's tree stage (the third design, as in R5 and R6) gave core_clk a skew of
61 ps on the placement estimate, and 140 ps once routed. The placement
estimate takes every clock wire as M5; a global route with the routing
stage's layers, run on the tree stage's database, came closer to the routed
result (469 ps and 175 ps, against 421.5 and 139.8 routed). Its per-net
arrivals showed two causes, the second once the first was mended:

1. The tree builder takes every clock gate for a "macro" sink. It put the
   411 gates of core_clk on a tree of their own, clustered by 4 within
   168 um, with 103 leaf buffers and an average sink path of 208 um, and
   forked the free registers' tree off its root. Its leaf nets ran up to
   88 um, and in that global route the leaf buffers' loads arrived between
   263 and 387 ps.
2. With the gates clustered by 20 within 20 um like the registers (trial B
   below), the H-tree stopped at level two with 9 to 14 leaf buffers on
   each level-two net, nets of 90 to 123 um, whose far loads arrived up to
   40 ps after the near ones.

Seven trials changed only ``flow/cts.tcl`` and were judged on that global
route (``tree-trials.txt``). ``-no_insertion_delay`` puts the gates and
the free registers on one tree; ``set_max_fanout 8`` on the design is the
H-tree's stop criterion and also caps the sink clusters at 8, so the tree
gains a level; with both, the skew estimate fell from 175 to 81 ps. SLVT
gates then took the gated registers, which came about 30 ps after the free
ones, 15 to 25 ps earlier: 292 to 368 ps, skew 76 ps (trial G). SLVT
buffers for the free registers as well moved both kinds together and left
the skew where it was (trial E), and a fanout limit of 6 did worse
(trial F).

Routed (R8), core_clk at SS spans 285.5 to 372.6 ps, skew 87.1 ps: 48.9 ps
off the latest sink and 52.7 ps off the skew of R7. Both still miss at SS
(350 ps and 80 ps); TT and FF pass both. ``make clock_nets``
(``clock-nets-r8.txt``) shows what limits it. The tree's leaf buffers reach
the latest gates at 309 to 326 ps at SS after six buffer levels, and a
gate or a free register's buffer adds 30 to 45 ps. The latest sink hangs on
a lane 1 ``u2`` gate copy with four registers on 55 um of M2 and M3 wire
(359 to 373 ps), and the two lanes' fourth accumulator macros, hung by the
macro clock step on leaves at 320 ps, arrive at 362 to 364 ps. The earliest
registers are in the solver at 285.5 ps. Setup at SS fell from +18.7 to
+11.2 ps on the same kind of path. After the routing stage's global-route
repair, its log read +0.3 ps of setup where R7's read -52.5 ps.

The commit after e71a26a corrects only comments in ``flow/cts.tcl``;
the tree stage run again with it wrote a database byte for byte equal to
R8's ``4_1_tree.odb``.

This is the fourth tree design; the three before it are recorded in runs
R1 to R6. Insertion delay and skew at SS stay in ``signoff/pending`` with
R8's figures.

rtl check on signoff 1.6d
=========================

The tool's rtl check was run again under signoff 1.6d: on R7's scan
database (``3_scan.odb``) it fails at the default draw as before (667 of
5,601 registers, 8 accumulator macro inputs, 14 RTL registers and 10
netlist registers without a partner) and passes every item with
``--seed 7``; the final netlists of R7 and R8 fail at the default draw in
their sign-off runs. The rows stay 'tool:' rows and ``make rtl_synth``
stands in.

Files
=====

``signoff-summary-r7.txt``, ``signoff-summary-r8.txt``: each check's line
of the two sign-off runs. ``clock-routed-r7.txt``, ``clock-routed-r8.txt``:
``make clock_report`` on the final databases. ``clock-nets-r8.txt``: ``make
clock_nets`` on R8. ``rule-report-r8.txt``: the rule report's counts.
``tree-trials.txt``: the seven tree trials. ``../routed.png`` was R8's
routed layout (``make picture_routed``) until run R14's replaced it.
