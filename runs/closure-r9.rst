===========================================================================
Runs R9 and R9b: the clean make signoff of tree design 4, and the rtl check
===========================================================================

Run R9 is ``make signoff THREADS=8`` on a fresh clone of commit 3b095f3
(the fourth clock tree design, as run R8), with an empty build folder,
signoff 1.6d. It started at 17:11 and ended at 19:56 (164 minutes 54
seconds), beside the tree trials below on the same 15 cores.

Run R9b is ``make signoff THREADS=8`` in R9's build folder on commit
56bd90a, which changes the sign-off configuration (``[[retimed]]``), the
pending list and the documents, and removes the rtl stand-in. No input of
any stage changed, so make's content stamps redid no stage: it ran the
project's reports and the sign-off run again on R9's databases, from
19:57 to 20:17 (19 minutes 36 seconds).

Verdicts
========

R9: SIGNOFF OPEN, 28 checks pass, and rtl is open
(``closure-r9/signoff-summary-r9.txt``), as in runs R7 and R8. Its final
DEF is byte for byte run R8's, and its clock report (``closure-r9/clock-routed-r9.txt``)
and rule report (2,386 trunk segments off M5-M6) give R8's figures, so
every figure of R8's record (``closure-r7.rst``) holds for R9. The rtl
stand-in of that commit passed and its bad case failed.

R9b: SIGNOFF PASS, 29 checks pass (``closure-r9/signoff-summary-r9b.txt``).
The rtl check passed all 7 items at its default draw, with 624 of 18,632
compare points resting on 20,000 random cycles; every other check gave
R9's result, and the recorded figures equal R9's. R9b did not start from
an empty build folder: its databases are R9's, which a clean run of
56bd90a would rebuild unchanged, since no stage input differs from
3b095f3. A clean ``make signoff`` of 56bd90a itself has not been run.

The make target fails in both runs, since the project's clock report
(core_clk at SS) and rule report fail. Scan shift (8 chains), reset
simulation, Vt share, floorplan check, views and view cases pass.

===============================  ==========================================
Figure (R9 and R9b)              Value
===============================  ==========================================
Setup, func, SS / TT / FF        +11.2 / +217.7 / +324.5 ps
Hold, func, SS / TT / FF         +30.8 / +18.8 / +3.9 ps
Setup, shift, SS                 +5,673.6 ps
core_clk at SS, min-max          285.5-372.6 ps, skew 87.1 (both miss)
core_clk at TT / FF, max, skew   287.4 ps, 73.1 / 241.5 ps, 66.0
pma_clk at SS, min-max           166.8-186.6 ps, skew 19.8
IR drop VDD / VSS                1.10% / 1.01%
Trunk segments off M5-M6         2,386 (189 nets)
Router violations, DRC, LVS      0, pass, pass
===============================  ==========================================

The rtl check
=============

From run R5 on, the rtl check failed on every final netlist at the default
draw (667 of 5,601 registers and 8 accumulator macro inputs) and passed with
other seeds, and the rows stood as 'tool:' rows with ``make rtl_synth`` in
for it. The check's own note named the cause: 14 registers of the RTL and
10 of the netlist had no partner, and it asks for registers that synthesis
moves or recodes to keep their names or to be listed under ``[[retimed]]``
(``signoff help logic``). Read against the RTL and the synthesized netlist,
they are:

- ``encoder.ingress``: ``last_word`` (2L - 1), ``last_block``
  ((L - 1) >> 1) and ``odd_length`` (L[0]) load together from one word
  length L, so ``last_block[0]`` to ``[4]`` equal ``last_word[2]`` to
  ``[6]``, ``last_word[7]`` equals ``last_block[5]``, and ``odd_length`` is
  the inverse of ``last_word[1]``. Synthesis keeps one of each pair.
- ``egress_fifo``: the top bit of each binary pointer equals the top bit of
  its Gray code, so only ``write_gray[3]`` and ``read_gray[3]`` remain.
- Each lane's ``u3_address[4]`` (reported by its alias at the first
  accumulator macro, ``write_address[4]``) holds ``u2_slot`` one cycle
  late, as ``u3_slot`` does.
- ``buffer``: each bit of ``head_id``, ``info_next_id`` and ``reply_head``
  has a second flip-flop on the same D net without a name of its own
  (``_7255_`` to ``_7262_``), the netlist's unpaired registers.
- ``encoder.ingress.tail[0]`` and ``[1]`` exist in both under the same
  names; they paired once the registers above were listed, and are not
  listed.

``closure-r9/rtl-draws.txt`` has the runs on R8's final netlist: with the
merged registers listed the check still failed at the default draw and
passed at seed 3; with the copied ``buffer`` registers listed too, it
passed all 7 items at the default draw and at seeds 3, 7 and 11, with 624
of 18,632 compare points resting on 20,000 random cycles (the check's note).
That setting is commit 56bd90a's. The earlier diagnosis, that the tool
could not serve the check, was wrong: the configuration lacked these
entries. The two rows left ``signoff/pending``, and the stand-in was
removed with them.

Clock tree design 5 (not taken)
===============================

Two trials on R8's placed database tried to shorten and balance tree
design 4 (``closure-r9/tree-trials-5.txt``; the code is
``closure-r9/tree-design-5.patch``, against commit 3b095f3). R8's latest
path runs through six tree buffers, three of which drive only two more
buffers at about 30 ps each.

- Trial H takes those two-way levels out (18 buffers; the root and the
  four level-two buffers become BUFx16f SLVT). On a global route the mean
  arrival fell from 327.6 to 290.9 ps and the latest sink from 368.0 to
  345.3 ps, but the skew rose from 76.1 to 91.8 ps: without its two-way
  levels the H-tree is no longer balanced in wire length, and its leaf
  buffers spread from 222 to 301 ps.
- Trial L adds a balancing step at the start of the repair stage: on a
  global route's parasitics, each tree level, then the gates and sink
  buffers, take the master of their family whose arrival comes nearest the
  level's latest cell at its fastest. A change of master drops the
  parasitics of the cell's nets from the timer (the arrival beyond a
  resized buffer fell to the ideal-wire value), so each trial master is put
  on a whole level and the parasitics are estimated again. Within the slew
  limits the masters slowed early branches by about 20 ps and sped the
  latest ones little: 305.8 to 388.0 ps, skew 82.2 ps at global route.

Neither went on to routing; design 4 stays, and insertion delay and skew at
SS stay in ``signoff/pending`` after five designs.

Files
=====

``closure-r9/signoff-summary-r9.txt``, ``closure-r9/signoff-summary-r9b.txt``:
each check's line of the two sign-off runs. ``closure-r9/clock-routed-r9.txt``:
``flow/clock_report.tcl`` in R9's ``make signoff``. ``closure-r9/rtl-draws.txt``:
the rtl check's runs behind the ``[[retimed]]`` entries.
``closure-r9/tree-trials-5.txt`` and ``closure-r9/tree-design-5.patch``: tree
design 5.
