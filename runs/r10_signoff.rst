==============================================
R10 and R11: whole sign-off after the R09 fix
==============================================

The whole sign-off ran again on the same final layout at commit 177f802,
which lists the constant outputs and unread inputs that R09 failed on, with
8 cores, in 3,873 s. It gave SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 151 s
   PASS  gatesim      24 of 24 items passed, 2432 s
   PASS  drc          3 of 3 items passed, 2486 s
   PASS  ir           2 of 2 items passed, 2961 s
   PASS  clocks       10 of 10 items passed, 3872 s
   SIGNOFF PASS tbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of R09 (runs/r09_signoff.rst, section 2), since
the layout is the same. ``runs/signoff.csv`` holds the recorded figures.

1. Rebuild from a clean checkout
================================

A clean clone of commit 040548d, with an empty build folder, ran
``make views THREADS=8`` in 3 min 50 s (synthesis through routing, the
GDS and the views). The synthesized and final netlists, the final DEF,
both timing views, the abstract and the pin order were byte for byte
equal to those that R10 judged.

2. What was not judged
======================

The notes of R09, section 3, hold for this run too: DRC on 80 of 400
windows with the stock blocks' rule classes not judged, LVS by tracing
metal to pins without a device deck, no antenna rules in the kit, and
estimates for the memories' timing and power.

3. R11, after the new bench cases
=================================

Commit 1c03907 added three directed bench cases (runs/r08_mutants.rst).
The whole sign-off ran again on the same layout, with 8 cores, in 3,753 s,
and gave SIGNOFF PASS with the same 28 checks and the same figures. The
bench passed 15 of 15 items, gate simulation 24 of 24 with a hit latency
of 9 cycles and 3,977 translations per 1,000 cycles on the final netlist,
and the mutant draw kept its five survivors.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 850 s
   PASS  gatesim      24 of 24 items passed, 1969 s
   PASS  mutants      2 of 2 items passed, 2745 s
   SIGNOFF PASS tbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4. DRC on further windows
=========================

The deck runs on 80 of the die's 400 windows a run. Two DRC-only runs with
other draws (``--seed 2`` and ``--seed 3``, 7 cores, about 24 minutes
each) also passed with no violation judged. They reported 111,013 and
111,378 markers in 15 rule classes that stock blocks also break, which are
not judged. How far the three draws overlap was not counted, so at least
80 and at most 240 of the 400 windows have been checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1409 s      (seed 2)
   PASS  drc          3 of 3 items passed, 1453 s      (seed 3)
