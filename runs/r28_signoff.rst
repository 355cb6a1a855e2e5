..
   ===========================================================================
   r28_signoff.rst: make signoff of the three levels, clean checkout
   ===========================================================================

==============================================
R28: sign-off of release 1.3 from a clean checkout
==============================================

1. Run
======

``make signoff SIGNOFF_JOBS=7 THREADS=8`` ran in a clean clone of commit
5f2baea with an empty build folder. It built release 1.1's layout, the
ECO, the 950 MHz grade and the three sets of views (11 minutes), then ran
the grade's level with ``--record`` beside the two released levels, which
ran one after the other, and then the project's own checks on the three
layouts.

.. code-block:: text

   SIGNOFF PASS tbu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS tbu_950: 29 passed; not applicable: lock, antenna, levels, faults, record
   PASS  record       21 of 21 items passed, 0 s          (tbu)
   N/A   record       19 figures were written to runs/signoff.csv (tbu_950)
   SIGNOFF PASS tbu_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  record       21 of 21 items passed, 0 s          (tbu_eco1)

The levels took 61 minutes (``tbu``), 46 minutes (``tbu_eco1``, after
``tbu``) and 52 minutes (``tbu_950``, beside ``tbu``), so the sign-off of
the three levels took 1 h 50 min after the 11 minutes of building. Memory
peaked at 46.5 GB of the machine's 47 GB while two levels started beside
the tail of another sign-off run, so two levels at a time is the most
that this machine holds. Lock has nothing to judge in a clone, which has
no locked copy beside it; in the working checkout ``signoff lock`` passes
with the ECO's bench patch among the locked files.

The clean build's synthesized netlists and final DEFs of release 1.1 and
of the ECO equal, byte for byte, those of the working checkout before the
grade's changes to the shared scripts (sha256 taken at the start of the
work), so the released layouts do not depend on the grade. The grade's
synthesized netlist and final DEF equal those of R27.

``make signoff`` ended with exit status 0 after 2 h 40 min (07:23 to
10:03 by the machine's clock). The project's own checks passed on the
three layouts after each bad case failed: scan trace and shift of the 16
chains, the reset check on the RTL (patched for the ECO and the grade)
and the netlist, the clock, flavour, bus, hand-off, timing view and
floorplan checks, and the grade's drop with the memory estimates as given
(2.49 % VDD, 2.42 % VSS) and scaled by 950/850 (2.59 %, 2.47 %). The own
checks of the grade ran beside the first minutes of the release run R29
in the same clone, whose view targets copy the views again; the copies
were equal and every check passed.

2. Figures
==========

The released levels gave release 1.2's figures again, and their record
checks passed with all 21 figures equal to runs/signoff.csv. The grade's
level wrote its 19 figures to the file, equal to R27's.

=================================  ============  ============  ============
Figure                             tbu           tbu_eco1      tbu_950
=================================  ============  ============  ============
Period                             1.176 ns      1.176 ns      1.052 ns
Setup slack, SS                    +35.7 ps      +35.7 ps      +30.0 ps
Hold slack, worst corner           +4.4 ps       +4.6 ps       +5.4 ps
Mean clock arrival, SS             259.8 ps      259.8 ps      238.9 ps
Register skew                      33.6 ps       33.7 ps       28.1 ps
Port registers from the mean       13.7 ps       13.7 ps       13.0 ps
Clock slew, TT                     34.5 ps       34.5 ps       27.5 ps
Drop, VDD                          2.75 %        2.75 %        2.64 %
Power, TT, workload                157.6 mW      157.6 mW      167.3 mW
Cells of the synthesized netlist   73,756        73,196        73,998
Standard-cell area                 12,572 um2    12,574 um2    12,739 um2
Signal wire                        777,854 um    779,589 um    744,852 um
Mutants caught                     29/30, 18/20  29/30, 18/20  29/30, 18/20
Coverage, lines and branches       99.4, 99.1 %  99.4, 99.1 %  99.4, 99.1 %
=================================  ============  ============  ============

The level ``tbu_eco1`` ran its whole sign-off with the bench's E2 case
(the record through the output skid) for the first time: bench 15 of 15,
gate simulation 24 of 24, mutants and coverage as before.
