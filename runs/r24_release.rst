==================================
R24: release run of release 1.1
==================================

The release run judges the design, flow and views of commit 4f7a09e, which
R23 signed off from a clean checkout (runs/r23_hold.rst, section 5). Later
commits change only documents, records, the recorded figures and the
picture. ``make release SIGNOFF_JOBS=12 THREADS=8`` ran twice: first in a
clean clone of commit d61c45a, whose build folder held R23's clean build,
then in the working checkout at commit 821c91f. In both, every stage of
synthesis, layout and views found its inputs unchanged, so the views were
collected again and the whole sign-off ran with ``--release``, which
compares the figures with ``runs/signoff.csv`` and allows nothing open.

1. Result
=========

Both runs gave SIGNOFF PASS, and both ``make release`` runs ended with exit
status 0, in 29 min 8 s in the clone and 24 min 2 s in the working
checkout. In the clone 29 checks passed and lock had nothing to judge,
because no locked copy stands beside it. In the working checkout lock
passed too, 30 checks in all. Record passed in both, with 21 figures equal
to those that R23 recorded. Frozen, antenna, levels and faults have
nothing to judge, as in R18.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        15 of 15 items passed, 137 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 889 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  clocks       10 of 10 items passed, 1431 s
   PASS  sdc          20 of 20 items passed, 1432 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tbu: 30 passed; not applicable: frozen, antenna, levels, faults

The hand-off views of the working checkout (built there on 4 threads) and
of the clone (8 threads) were equal byte for byte: both timing views, both
hand-off constraint files, the abstract, the netlist and the parasitics.
The pin files equal the committed ones of release 1.0.

2. Not judged
=============

As in R23: DRC judged 80 of the die's 400 windows, LVS traced metal to the
cells' pins with the memories as black boxes, and the memories' paths and
power are estimates from their typical-only views.
