==============================================================================
Run R16: a clean make signoff of commit 69d0b5d on a new machine
==============================================================================

Run R16 is ``make signoff THREADS=8`` in the main checkout of commit
69d0b5d with an empty build folder, signoff 1.6d, on a replacement machine
(15 cores, 47 GB), beside a CI run of the same commit. Commit 69d0b5d
changes only how ``flow/eco_final.tcl`` is written: the two clock-tree
sizing steps share one ladder walk, one miss test and one undo procedure,
with the same choices and messages as in commit 3188984.

It ran from 09:16 to 10:14 (about 58 minutes; R15 took 144 minutes 30
seconds on the earlier machine, whose detailed routing took about three
times as long).

Verdict
=======

SIGNOFF PASS, 29 checks pass (``closure-r16/signoff-summary-r16.txt``). Its
check lines and notes equal R15's line for line but for their order, and
its figures equal R15's to the last digit. ``eco_final`` printed R14's
steps line for line (the same four buffers made BUFx16f, one hold buffer).
``runs/signoff.csv`` written by R16 is byte for byte R15's. The make
target fails on the rule report alone: 2,482 clock-trunk segments off
M5-M6 on 189 trunk nets, as in R14 and R15. Scan shift (8 chains, 0
errors), reset simulation, Vt share (SLVT 1.48%), floorplan check, views
and view cases pass. The final DEF of R15 is not on this machine, so the
two DEFs were not compared; every figure above was.

The figures of R14 and R15 in ``closure-r12.rst`` are therefore R16's.

Where the trunk misses lie
==========================

``closure-r16/trunk-distance.tcl`` applies the rule report's own test for a
miss to R16's final database and sorts each missing shape by its distance
from the nearest pin of its net (``closure-r16/trunk-distance.txt``):

=======================  ======
Distance from a pin      Shapes
=======================  ======
overlaps the pin         634
under 0.2 um             835
0.2 to 0.5 um            630
0.5 to 1 um              86
1 um or more             297
=======================  ======

By layer: M4 1,358, M3 861, M2 245, M7 18. By length: 1,805 shapes are
shorter than 0.2 um, 476 from 0.2 to 0.5 um, 182 from 0.5 to 2 um and 19
longer. So 2,099 of the 2,482 misses (85%) lie within 0.5 um of one of
the net's pins: they are the router's pin-access pieces, jogs and via
enclosures beyond the rule's 80 nm window, not trunk runs on the wrong
layer. That matches the trials of ``closure-r12.rst``, where guides cut
to the pin window halved the count and no guide shape removed the rest.
The rule stays open in ``signoff/pending``.
