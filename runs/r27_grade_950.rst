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

3. Sign-off of the first layout
===============================

``signoff run signoff/tbu_950.toml -j 6`` in the working checkout at
commit 72a0f6a, with the grade's layout, views and checks of this run,
took 59 minutes. Every check passed but ``record``, because
runs/signoff.csv had no row for the new level yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 522 s
   PASS  slack        36 of 36 items passed, 1103 s
   PASS  power        3 of 3 items passed, 1985 s
   PASS  ir           2 of 2 items passed, 2396 s
   PASS  gatesim      24 of 24 items passed, 2791 s
   PASS  clocks       10 of 10 items passed, 3248 s
   PASS  drc          3 of 3 items passed, 3357 s
   PASS  mutants      2 of 2 items passed, 3521 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=167.26 period_ns=1.052 setup_slack_ns=0.029957 hold_slack_ns=0.005441
   SIGNOFF FAIL tbu_950 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check held the outline, ports, pins and pin order to release
1.2's final DEF. The slack check gave setup +30.0 ps at SS, +148.5 ps at
TT and +205.6 ps at FF in the functional mode, +6.52 ns in shift, and
hold +15.3, +13.4 and +5.4 ps at SS, TT and FF; the worst hold end is
the write data of bank 3's way 1 from ``fill_held[9]``. The clock check
gave a mean arrival of 238.9 ps at SS, a register skew of 28.1 ps, the
port registers within 13.0 ps of the mean and a clock slew of 27.5 ps at
TT. Mutants: 29 of 30 and 18 of 20, with release 1.2's three survivors.
Coverage: 99.4 % of lines and 99.1 % of branches. Gate simulation passed
24 of 24 on the synthesized and final netlists.

``make grade-checks`` passed on the same layout, each check after its bad
case failed: the scan trace and shift of all 16 chains, the reset check
on the patched RTL and the netlist, the clock, flavour, bus, hand-off,
timing view and floorplan checks. The pin files of the grade's views
equal release 1.2's.

4. Drop
=======

Sign-off's drop analysis with the locked memory estimates read 2.64 % on
VDD at results memory 3 and 2.31 % on VSS at the queue memory. The flow's
own analysis on the final layout (``make grade-ir``, activity 0.2 at
1.052 ns) read 2.49 % and 2.42 % with the estimates as given (76.0 mW of
memories) and 2.59 % and 2.47 % with them scaled by 950/850 (84.9 mW).
Both lie under 3 % with the released grid, whose worst VDD point moved
from the clock buffer of metadata memory 0 (release 1.2) to results
memory 3, so the grid was left as it is.

5. Hold margins over three layouts
==================================

Sign-off's slack check was run alone on release 1.1's layout (``--only
slack``, 20 minutes) to give its hold slack by end beside this run's. The
flow's three estimates of each layout came from ``scripts/hold_estimate.tcl``
on the final database (tree stage), the routing stage's ``hold_after.tsv``
and the final stage's ``hold_endpoints.tsv``, and
``scripts/hold_correlation.py`` compared them over the ends below 30 ps in
sign-off, with the band of ends that each stage's repair sets. In the
grade the routing stage's estimates come before its repair on the
extracted routes, whose netlist the final stage reads.

.. code-block:: text

   R23    tree   all 11554 mean +0.4 worst +18.3   ends set  84 worst +4.2
          route  all 11554 mean +0.5 worst +12.7   ends set 250 worst +9.1
          final  all 11554 mean +0.5 worst +4.4    ends set  27 worst +1.0
   R27    tree   all 14175 mean +0.4 worst +20.6   ends set 125 worst +4.7
          route  all 14175 mean +0.3 worst +15.4   ends set 348 worst +6.2
          final  all 14175 mean +0.5 worst +4.3    ends set  93 worst +3.8

With R17's +4.5, +7.1 and +3.3 ps, the margins derived over the three
layouts are 7, 12 and 6 ps (worst plus 2 ps, rounded up). Release 1.2's
+4.6 ps at FF is explained by the routing stage alone: its worst end read
13.5 ps on the global routes, 9.1 ps more than sign-off, above the 9 ps
margin, so nothing padded it.

6. Register skew
================

``scripts/skew_trace.tcl`` follows each register's clock path up the
tree. It ran on release 1.1's tree database and on a copy built from the
same commit with ``memory_clock_lead`` at 0 (8 threads, 1 min 58 s to the
tree, in a clone outside the repository), and on the routed layouts of
release 1.1 and of this run.

=============================  =========  =========  =========  =========
Tree, SS                       Mean       Earliest   Latest     Skew
=============================  =========  =========  =========  =========
Tree stage, lead 0             259.3 ps   248.1 ps   269.7 ps   21.6 ps
Tree stage, lead 1 (release)   261.4 ps   247.9 ps   280.5 ps   32.5 ps
Release 1.1, final             258.7 ps   244.9 ps   278.7 ps   33.8 ps
Grade, final                   238.2 ps   225.7 ps   252.4 ps   26.7 ps
=============================  =========  =========  =========  =========

The whole rise is at the late end. Three memory buffers joined the net of
``clkbuf_4_4__f_clk`` one level up, 76 to 87 um from it, so that net's
span went from 119 to 209 um and its load from 28.4 to 48.4 fF; its stage
slowed by about 10.5 ps and its 718 registers by 10.6 ps on average. A
second net, feeding the walk ways and the queue, made 1,358 registers
8.1 ps later. In the grade, the memory buffers hang 6 to 38 um from their
drivers and add about 1 ps; its skew lies between a BUFx12f branch with a
single load (225.7 ps) and BUFx4f branches that also feed the metadata
memories' buffers (252.4 ps).

7. Bus prediction shortfalls of R23
===================================

``scripts/bus_shortfall.tcl`` on release 1.1's tree and final databases,
after ``make bus-check`` and ``make bus-predict`` (4 threads, which gave
the published prediction exactly), booked the result bus's -43.5 ps and
the fill bus's -39.2 ps term by term (``doc/bus_plan.rst``, section 5.5).
Coupling on weakly driven nets is the main cause of both, and the setup
repair's flavour swaps on the fill path the second. The grade's routed bus
slack lies at most 10.2 ps below its prediction (``doc/bus_plan.rst``,
section 9), so no error reached the 50 ps tolerance.

8. Not done or not checked
==========================

* The grade's layout was the only attempt: it met every target, so no
  second layout was made, and skew on purpose was not tried.
* The setup repairs of the layout time the scan enable's paths at the
  functional period, because the layout reads the constraints with
  ``scan_en`` free. Sign-off times them at 10 ns. This cost area that was
  not measured.
* The routing margin derived over three layouts (12 ps) is above the 9 ps
  in use; the released layouts stay frozen, and the grade relies on its
  repair on the extracted routes.
* The drop, power and memory paths rest on the memories' estimates and
  typical-only views, as in release 1.2.
