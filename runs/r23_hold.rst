=====================================================================
R23: hold repair recovered, scan order by clock leaf, bus floors
=====================================================================

Release 1.0 (R17) carried 6,289 hold buffers, 8.5 % of its 73,756
synthesized cells. This record measures where they sat, then gives the
changes at their causes, the layouts that judged them and the sign-off
of the result, which is release 1.1. The RTL and the testbench are
unchanged.

1. Hold buffers of release 1.0
==============================

Release 1.0's layout was first rebuilt from an empty build folder at
commit 6ea4bf5 on 8 threads, and its final figures equalled R17's (setup
+23.4 ps at SS, hold +10.1 ps at FF, 22,075 um2). The flow with reports
added at commit ab8491b then gave clock tree, routed and final DEFs equal
byte for byte to that rebuild, which this record calls R17. Each
stage now writes every fast-corner hold end below 40 ps before its repair
(``hold_before.tsv``), with the class of its path, and counts the hold
buffers by the class of the worst hold path through each
(``hold_classes.rpt``). The table gives the ends below the margin of
12 ps before each repair and their worst slack, then the buffers.

======================  =========  ========  ==========  ========  ======  ======
Class                   Tree ends  Worst     Route ends  Worst     Tree    Route
======================  =========  ========  ==========  ========  ======  ======
Scan hop                2,457      -31.4 ps  610         +0.8 ps   2,557   1,685
Memory                  502        -22.8 ps  1           +2.6 ps   1,179   170
Input port              142        -29.1 ps  57          +0.3 ps   344     130
Output port             0          +36.1 ps  0           +29.9 ps  0       0
Functional, banks       27         +4.6 ps   3           +10.8 ps  28      58
Functional, crossbar    10         +6.2 ps   23          +6.3 ps   3       132
Functional, other       0          +21.8 ps  0           +17.9 ps  0       3
Total                   3,138                694                   4,111   2,178
======================  =========  ========  ==========  ========  ======  ======

Of the 2,457 scan hops below the margin at the tree stage only 135 had
negative slack, and every end that the routing stage repaired met hold
already. Most buffers were thus bought for the margin, on hops that
joined flops of different clock leaves. The routing stage added 2,123
buffers for 694 ends, about three for each end, most of them 1 to 4 ps
short of the margin.

2. Flow against sign-off
========================

Sign-off's slack check on R17 (``--only slack``) gave each end's hold
slack at FF in both modes. The same ends were timed in the flow three
ways: with placement's estimate on the final netlist
(``scripts/hold_estimate.tcl``), with the routing stage's global-route
estimate after its repair (same netlist), and with the final stage's
extraction. ``scripts/hold_correlation.py`` compares them over the
13,708 ends below 30 ps in sign-off.

=========================  ==========  =============  ===============  ===============
Flow estimate              Mean        Worst, all     Worst, ends set  Parasitics
=========================  ==========  =============  ===============  ===============
Tree stage                 +0.2 ps     +13.8 ps       +4.5 ps          Placement, setRC.tcl
Routing stage              +0.4 ps     +18.3 ps       +7.1 ps          Global routes, setRC.tcl
Final stage                +0.5 ps     +4.7 ps        +3.3 ps          Extraction, rcx rules
=========================  ==========  =============  ===============  ===============

Sign-off extracts with the same rules and the same via resistances and
times in OpenSTA, and its fast corner takes the one set of ASAP7 rules.
The ends set by a repair are those whose estimate lies within 6 ps above
the margin (12 to 18 ps here), 1,884 ends on placement and 1,434 on the
global routes. The worst differences over all ends fall on the write data
of the results memories, long wires that both estimates rate slower than
extraction, with 25 ps or more in sign-off. The margins of release 1.1
follow as 4.5 + 2 = 7 ps at the tree stage and 7.1 + 2 = 9 ps (rounded
up) at the routing stage (doc/flow.rst, section 9).

3. Changes and the layouts that judged them
===========================================

Each change was judged at the clock tree and routing stages, where the
hold buffer count is known in a few minutes. The runs below started from
R17's placement and were made on 4 threads unless marked, so their counts
differ slightly from an 8-thread run of the same settings.

====  ====================================================  =====  =====  =====  ==========  =========
Run   Settings                                              Tree   Route  Total  Setup, GR   Hold, GR
====  ====================================================  =====  =====  =====  ==========  =========
R17   Release 1.0, margins 12 and 12 (8 threads)            4,111  2,178  6,289  +13.5 ps    +12.0 ps
R23a  Scan chains reordered by clock leaf, margins 12       1,685  919    2,604  +17.1 ps    +12.3 ps
R23b  Margins 7 and 9                                       2,992  1,981  4,973  +27.2 ps    +10.1 ps
R23c  R23b, memories clocked one level up                   2,383  2,060  4,443  +20.8 ps    +10.4 ps
R23d  R23c, delay cells for hold                            1,991  2,769  4,760  +18.2 ps    +9.5 ps
R23e  R23c, no padding at ends that meet the margin         1,672  1,064  2,736  +19.7 ps    +9.0 ps
R23f  R23e, delay cells for hold                            1,301  1,035  2,336  +22.4 ps    +9.0 ps
R23g  R23f, margins 9 and 9                                 1,799  663    2,462  +20.5 ps    +9.0 ps
R23   R23a and R23f together (8 threads)                    322    137    459    +17.3 ps    +9.0 ps
====  ====================================================  =====  =====  =====  ==========  =========

Setup and hold are the worst SS setup and FF hold slack at the routing
stage on the global routes (GR). The findings, in order:

* Scan order (R23a, commit 27a2cd4): the chains keep their flops and
  ports, but the flops of one clock leaf follow each other and the leaves
  follow the tree (doc/flow.rst, section 6). Hops between leaves fell
  from 9,624 to 1,646 and the scan-hop buffers at the tree stage from
  2,557 to 88. The scan wire doubled to 65.8 mm, and the signal wire of
  the final layout grew by 3.9 %.
* Memory lead (R23c): memory buffers fed one tree level above their
  neighbours' leaf cut the memory buffers at the tree stage from 1,166 to
  382, and raised the register skew at the tree stage from 21.6 to
  32.5 ps at SS.
* Padding (R23d against R23e): by default the layout tool also pads ends
  that meet the margin narrowly. At the routing stage of R23c it put 2,027
  buffers on 550 ends; without the padding R23e put 963 on 991 ends.
* Delay cells (R23f): HB1xp67 to HB4xp67 for hold repair alone took the
  tree stage from 1,672 to 1,301. Without the padding fix (R23d) the
  routing stage gave the gain back.
* Equal margins (R23g) moved buffers from the routing stage to the tree
  stage and added 126 in all, so the margins from section 2 stay.

R23f was taken to the final stage and sign-off's slack check: setup
+39.6 ps at SS, hold +4.9 ps at FF and +12.4 ps at TT. R23, with the
scan order added, was taken there too: setup +35.7 ps at SS, hold
+4.4 ps at FF, +15.0 ps at TT and +24.7 ps at SS, in both modes, and
sign-off's clock check passed. Its worst hold end is the write data of
results memory 1 (``wdata_in[23]``), which the global routes read 9.1 ps
better than sign-off.

The table gives R23's classes before repair at its own margins.

======================  =========  ========  ==========  ========  ======  ======
Class                   Tree ends  Worst     Route ends  Worst     Tree    Route
======================  =========  ========  ==========  ========  ======  ======
Scan hop                17         -28.2 ps  9           -2.8 ps   12      11
Memory                  109        -8.1 ps   19          +0.3 ps   122     52
Input port              128        -32.9 ps  18          +0.1 ps   187     30
Functional, banks       1          +6.7 ps   24          +1.3 ps   1       25
Functional, crossbar    0          +10.7 ps  18          +0.4 ps   0       19
Total                   255                  88                    322     137
======================  =========  ========  ==========  ========  ======  ======

The input ports stay the largest class. Every input has a minimum
external delay of zero from the mean clock arrival, as the specification
allows, so the hold time, the uncertainty and the port register's place in
the tree are paid inside the block. The 128 ends are mostly the walker
response, AXI read data and descriptor data, and their buffers stay.

4. Bus floors
=============

The routing allowance of 120 ps is replaced by a prediction of each bus's
routed slack from the clock tree database (``make bus-predict``,
doc/bus_plan.rst, section 5), with terms for the repeaters that routing
takes off, the pair's resistance and capacitance against the average
wire, the global route's detour, the vias and hold padding. On R17 the
prediction came within 9 ps of the routed slack for five buses, and the
fill bus fell 31.1 ps short. On R23 the result bus fell 43.5 ps short and
the fill bus 39.3 ps, and the others were within 20 ps. The tolerance is
50 ps, fitted to the worst of both layouts, and the floors of the plan
follow from R23's prediction. ``make bus-check`` failed on R23 with the
floors of R17 (lookup, result and release) and passes with the new ones;
its width and layer cases still fail.

===========  =========  ========  =======  =========  ========  =======
Bus          R17 pred.  R17       Error    R23 pred.  R23       Error
===========  =========  ========  =======  =========  ========  =======
Lookup       +612.3     +636.5    +24.2    +568.9     +565.5    -3.4
Result       +590.3     +582.6    -7.7     +591.5     +548.0    -43.5
Completion   +119.5     +123.6    +4.1     +139.8     +119.8    -20.0
Miss         +41.4      +33.2     -8.2     +23.5      +33.7     +10.2
Fill         +274.1     +243.0    -31.1    +309.1     +269.8    -39.3
Release      +277.5     +285.4    +7.9     +213.8     +226.8    +13.0
Descriptor   +57.3      +51.7     -5.6     +75.5      +66.8     -8.7
===========  =========  ========  =======  =========  ========  =======

All slacks are in ps at SS. The shortfalls of the result and fill buses
in R23 are not traced to a term.

5. Sign-off
===========

``make signoff SIGNOFF_JOBS=12 THREADS=8`` ran on a clean clone of commit
4f7a09e with an empty build folder. The whole sign-off with ``--record``
gave SIGNOFF PASS in 1,982 s of the make run: 28 checks passed, and lock
(no locked copy beside the clone), frozen, antenna, levels, faults and
record had nothing to judge. The project's own checks that ``make
signoff`` runs after it passed: scan shift and reset, clock insertion and
skew, SLVT share, the bus plan, the hand-off constraints, the timing views
against the budgets and the floorplan check. The synthesized netlist and
the routed and final DEFs equalled those of the working build of R23, and
the pin files equalled the committed ones of release 1.0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 626 s
   PASS  power        3 of 3 items passed, 736 s
   PASS  drc          3 of 3 items passed, 876 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 1007 s
   PASS  clocks       10 of 10 items passed, 1649 s
   SIGNOFF PASS tbu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

==================================  ==========================  ==========================
Figure (sign-off)                   R23                         R17
==================================  ==========================  ==========================
Setup slack, SS, func               +35.7 ps                    +29.6 ps
Setup slack, SS, shift              +6,406.7 ps                 +6,431.7 ps
Hold slack, SS / TT / FF            +24.7 / +15.0 / +4.4 ps     +25.4 / +19.0 / +10.0 ps
Mean clock arrival, SS / FF         259.8 / 152.2 ps            255.7 / 149.7 ps
Register skew, worst corner         33.6 ps                     24.6 ps
Port registers from the mean        13.7 ps                     11.4 ps
Clock slew, TT                      34.5 ps                     34.4 ps
Static drop, VDD / VSS              2.75 / 2.12 %               2.74 / 2.12 %
Standard-cell area                  12,571.9 um2                12,999.3 um2
Signal wire                         777,854 um                  751,652 um
Power, TT, workload                 157.57 mW                   157.64 mW
==================================  ==========================  ==========================

The standard cells' share of the power was summed by instance from
sign-off's power analysis, for R17 from a run of ``--only power`` on its
layout. The hold buffers' leakage was 0.9 uW in R17.

==========================  ============  ============
Standard cells, TT          R23           R17
==========================  ============  ============
Internal                    10.09 mW      10.16 mW
Switching                   4.84 mW       4.84 mW
Leakage                     77.7 uW       77.7 uW
Total                       15.01 mW      15.07 mW
Hold buffers, total         0.024 mW      0.113 mW
==========================  ============  ============

6. Not judged
=============

The R23b to R23g layouts ran on 4 threads and only R23f and R23 reached
sign-off's slack check. The routing stage's worst difference against
sign-off grew from 7.1 ps on R17 to 9.1 ps on R23, on one results-memory
write-data end, so its margin of 9 ps rests on R17 alone. The register
skew that the memory lead added and the bus shortfalls of R23 were not
traced to a cause. DRC judged 80 of the die's 400 windows, as in every
run.
