==================================
R18: release run of release 1.0
==================================

The release run judges commit 701dafc, whose design, flow and views are
those of commit df3cc1b that R17 signed off from a clean checkout
(runs/r17_signoff.rst). The commits in between change only records, the
README and the committed bus rows and picture. ``make release
SIGNOFF_JOBS=12 THREADS=8`` ran in the working checkout. Every stage of
synthesis, layout and views found its inputs unchanged, so the views were
collected again and the whole sign-off ran with ``--release``, which
compares the figures with ``runs/signoff.csv`` and allows nothing open.

1. Result
=========

The run gave SIGNOFF PASS with 30 checks passed in 3,834 s, and ``make
release`` took 64 min 19 s and ended with exit status 0. Against R17,
lock now passes, because the locked limits stand beside the working
checkout, and record passes, with 21 figures equal to those that R17
recorded. Frozen, antenna, levels and faults have nothing to judge: the
configuration freezes nothing, the kit has no antenna rules, no macro is
a hardened block, and no fault is listed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        15 of 15 items passed, 287 s
   PASS  slack        36 of 36 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 1713 s
   PASS  mutants      2 of 2 items passed, 2359 s
   PASS  ir           2 of 2 items passed, 2459 s
   PASS  clocks       10 of 10 items passed, 3832 s
   PASS  sdc          20 of 20 items passed, 3834 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_translations_per_kcycle=3977 bench_hit_latency_cycles=9 synth_cells=73756 die_area_um2=38304 power_mw=157.64 setup_slack_ns=0.029631 hold_slack_ns=0.010004 timed_endpoints=67106 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tbu: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of R17. Setup slack is +29.6 ps at SS, hold slack
+10.0 ps at FF, power 157.6 mW at TT on the workload, and the bench gives
3,977 translations per 1,000 cycles with a hit latency of 9 cycles. The
mutant draw has the same five survivors (runs/r08_mutants.rst, section 4).

2. Not judged
=============

The notes of the run name what it leaves out, as in R17. DRC ran on 80 of
the die's 400 windows, and 110,194 markers in 14 rule classes that stock
blocks break too were not judged. The kit has no device-level LVS deck,
so LVS traced metal and vias to the cells' pins and took the memories as
their LEF pins. The memories' timing views are typical only and their
power is estimated, so their paths, the power and the drop are
estimates. Glitch power is left out, because the activity comes from a
simulation without cell delays. Equivalence compared the netlists with
``scan_en`` at 0, and scan shift is covered by ``make scan-check``.
