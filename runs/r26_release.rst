==================================
R26: release run of release 1.2
==================================

The release run judges the design, flow, ECO and views of commit 86e9460,
which R25 signed off at both levels from a clean checkout
(runs/r25_eco1.rst, section 4). Later commits change only documents,
records and the recorded figures. ``make release SIGNOFF_JOBS=12
THREADS=8`` ran in R25's clean clone, whose ``runs/signoff.csv`` equals the
committed one and whose build folder held R25's clean build. Every stage of
synthesis, layout, the ECO and the views found its inputs unchanged, so
the views were collected again and the whole sign-off of each level ran
with ``--release``, which compares the figures with ``runs/signoff.csv``
and allows nothing open.

1. Result
=========

Both levels gave SIGNOFF PASS with nothing open, and ``make release``
ended with exit status 0 in 92 min. Record passed at both levels, with 21
figures equal to those that R25 recorded. Lock has nothing to judge
in a clone, which has no locked copy beside it; it passed at both levels
in the working checkout (R25a and ``make eco-bench``).

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tbu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 734 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tbu_eco1: 30 passed; not applicable: lock, antenna, levels, faults

2. Not judged
=============

As in R25: DRC judged 80 of the die's 400 windows, LVS traced metal to the
cells' pins with the memories as black boxes, and the memories' paths and
power are estimates from their typical-only views.
