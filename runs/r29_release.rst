..
   ===========================================================================
   r29_release.rst: release run of release 1.3 at three levels
   ===========================================================================

==================================
R29: release run of release 1.3
==================================

``make release SIGNOFF_JOBS=6 THREADS=8`` ran in the clone of R28 (commit
5f2baea, with runs/signoff.csv holding R28's figures, equal to commit
5d0f6e6's), the grade's level beside the two released ones run one after
the other. It ended with exit status 0 after 1 h 44 min (09:24 to 11:08).

.. code-block:: text

   SIGNOFF PASS tbu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS tbu_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS tbu_950: 30 passed; not applicable: lock, antenna, levels, faults

Nothing was open at any level, and each record check passed with every
recorded figure equal to runs/signoff.csv (21 at each released level, 19
at ``tbu_950``). Lock has nothing to judge in a clone; it passes in the
working checkout. Its first minutes ran beside R28's last own checks.
