..
   ===========================================================================
   r27_grade_950.rst: the 950 MHz grade, first layout (attempt 1)
   ===========================================================================

======================================
R27: 950 MHz grade, first layout
======================================

1. Bus prediction before the routed result
==========================================

``make bus-predict`` on the grade's clock tree database
(``build/g950/flow/cts``), from ``make grade THREADS=8`` at commit
464a1b2 (attempt 1: synthesis at 1.052 ns, higher layout effort, repair on
the extracted routes). It was written down before the routed layout was
read. Slack in ps at SS and 1.052 ns; the floor lies 50 ps under the
prediction, rounded down to 5 ps and not below zero (bus plan, section 5).

.. code-block:: text

   ===========  ========  =========  ========  ========  ========  ========  =========  ========  ========  ========
   Bus            Placed  Repeaters    Layers    Detour      Vias      Hold  Predicted     Floor    Routed     Error
   ===========  ========  =========  ========  ========  ========  ========  =========  ========  ========  ========
   Lookup         +530.4       +0.0      +0.0      +0.0      +0.0      -0.0     +530.4      +480      none      none
   Result         +355.5      +37.8      +9.9     -10.4      -0.0      -0.0     +392.7      +340      none      none
   Completion      +84.5       +7.1      +0.3      -8.0      -0.0      -0.0      +84.0       +30      none      none
   Miss            +24.2       -5.5      +4.7     -12.9      -0.0      -0.0      +10.4        +0      none      none
   Fill           +253.5       +0.0      +0.0      +0.0      +0.0      -0.0     +253.5      +200      none      none
   Release        +172.7       -4.9      +0.4      +2.2      -0.1      -0.0     +170.4      +120      none      none
   Descriptor      +38.7       +0.0      +0.0      +0.0      +0.0      -0.0      +38.7        +0      none      none
   ===========  ========  =========  ========  ========  ========  ========  =========  ========  ========  ========
   
