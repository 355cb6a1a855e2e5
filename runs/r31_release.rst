..
   ===========================================================================
   r31_release.rst: release run of the layouts of ECO 2
   ===========================================================================

=====================================
R31: release run of the ECO 2 layouts
=====================================

``make release SIGNOFF_JOBS=7 THREADS=8`` ran in the clone of R30,
updated to commit 623cebb. Its builds found their inputs unchanged and
rebuilt nothing but the views' copies. The level ``tbu`` passed with the
release bars, nothing open, and all 21 recorded figures equal to
runs/signoff.csv:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tbu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The level ``tbu_950``, beside it, was killed by the kernel for want of
memory at 21:47, after its design check (the sign-off process held
8.6 GB, and the machine has 47 GB), so ``make release`` ended with status
2 after 32 minutes. The level was run again alone with the same command
line as ``make release`` gives it (``signoff run signoff/tbu_950.toml
--release``, with 8 parallel checks), beside the CI trial of 623cebb,
which passed in 12 minutes. It passed in 34 minutes with nothing open
and every recorded figure equal:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tbu_950: 30 passed; not applicable: lock, antenna, levels, faults

Two levels side by side stayed within the machine's memory in R28, R29
and R30 and exceeded it here, so ``make signoff`` and ``make release``
can fail on this machine for want of memory; a level that is killed
leaves no verdict and is run again.

Both levels of release 1.4 (tag ``release-1.4``) have thus passed with the
release bars on the layouts of R30.
