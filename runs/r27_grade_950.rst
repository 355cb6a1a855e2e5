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
   

2. Attempt 1: cause and fix by class
====================================

The plan (``doc/flow.rst``, section 15.1) read release 1.2's layout at
1.052 ns: 2,667 endpoints below zero in 11 classes, the worst at
-95.3 ps, with three causes shared by the late classes. Attempt 1 put
every fix of the plan that needs no new mechanism into one run
(``flow/grade_950.tcl`` at commit 464a1b2):

* Slow flavours and weak gates: synthesis of the patched copy at
  1.052 ns, so that gatesyn maps and sizes for the grade, and every
  setup repair aiming at 1.052 ns at the layout tool's high effort.
* Heavy launch registers and wires: the same repairs, and a repair on the
  extracted routes after detailed routing, three rounds at most.
* Late capture clocks in the miss table: left for a second attempt, to
  be judged on this layout's paths.

``make grade THREADS=8`` ran from synthesis to the stream in 8 min 32 s.
Synthesis gave 74,017 cells (19,304 um2) against 73,215 at 1.176 ns. The
stages read as below, in ps at SS unless marked. The tree stage's setup
repair started from -88.5 ps at 2,368 ends once the built tree's clocks
were seen, and the routing stage's from -32.0 ps at 7 ends on the first
global routes.

==========================  ==========  ==========  ==========  ==========
Figure                      Placed      Tree        Routed      Final
==========================  ==========  ==========  ==========  ==========
Worst setup slack, SS       +13.9       +2.3        +23.4       +25.6
Worst setup slack, FF                   +147.9      +167.5      +169.2
Worst hold slack, SS                    +16.0       +15.4       +14.3
Worst hold slack, FF                    +7.2        +6.3        +6.3
Register skew, SS                       28.9        26.7        26.7
Design area                 21,607 um2  21,881 um2  21,814 um2  21,814 um2
Router violations                                   0
Run time                    85 s        247 s       95 s        19 s
==========================  ==========  ==========  ==========  ==========

The setup repair of the tree and routing stages counts the shift paths
too, because the layout reads the constraints with ``scan_en`` free: at
1.052 ns the scan enable's tree to the SE pins was among the late ends
of the tree stage (-21 ps). Sign-off times shift at 10 ns and holds
``scan_en`` at 0 in the functional mode, so that repair only cost area.
The repair on the extracted routes found setup met (+23.4 ps) and
repaired 5 hold ends from +5.27 to +6.26 ps at FF with 5 buffers, in one
round. The placed SLVT share was 16.4 %, the final 10.7 % of 85,364
cells (``make vt-check``), because the repairs after the tree took back
what they did not need.

The final layout's setup ends by class, from ``scripts/slack_classes.tcl``
with the slow corner alone, beside release 1.2's layout timed at
1.052 ns. No end of the grade lies below zero; the table lists every
class that has an end within 60 ps, with its worst slack, and gives
">+60" for a class with none.

==========================  ====================  ====================
Class (start to end)        Release 1.2 at        Grade, R27
                            1.052 ns
==========================  ====================  ====================
Miss table, verdict         -95.3 ps (270 ends)   >+60
Miss bus                    -91.0 ps (709)        +39.0 ps
Expander to metadata        -89.1 ps (275)        +41.3 ps
Tracker                     -87.4 ps (639)        +48.4 ps
Crossbar queues             -84.1 ps (215)        +54.7 ps
Port to ingress             -72.1 ps (1)          +40.7 ps
Lookup, expander to xbar    -66.8 ps (112)        >+60
Ingress to tracker          -58.2 ps (354)        >+60
Descriptor bus              -54.4 ps (40)         >+60
Miss table to tracker       -25.3 ps (27)         >+60
Port to page requests       -15.7 ps (25)         >+60
Output ready to release     +17.6 ps              +29.8 ps (worst)
Ports to miss table         +47.9 ps              +59.3 ps
==========================  ====================  ====================

The block's worst end is now the translated output's ready input into
the release stage's room register (+29.8 ps), which has 590 ps of its
period outside the block. The plan's third cause was a misreading. The
gap of 38 to 43 ps between the launch and capture clocks of the miss
table's worst paths is mostly the 5 % clock derates, late on the launch
and early on the capture side (about 26 ps at 260 ps of insertion), less
the pessimism credit of the shared tree. The registers' own arrivals, as
``scripts/skew_trace.tcl`` takes them, put the miss table's 1,424 entry
registers at 258.6 ps on average in release 1.2 against a block mean of
258.7 ps, and the crossbar's completion registers that start the miss bus
at 252.7 ps. No skew on purpose was justified, and none was spent. With
setup met and no class within 29 ps of zero, a second attempt was not
needed.
