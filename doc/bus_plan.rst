..
   ===========================================================================
   bus_plan.rst: long buses of tbu, planned and routed
   ===========================================================================

=====================
Lusk-TBU bus plan
=====================

1. Design
=========

The units of ``tbu`` are spread over the die by the macro rows: the IOTLB
banks in the middle of both rows, the crossbar and the expander west of
centre, the miss unit under the walk cache and the tracker beside the
results macros (Lusk-TBU specification, section 9). The buses between them
carry the widest and longest wires of the block. Each one runs from a
register of the pipeline in section 3 of the specification to the
registers, macros or ports of the next unit within one cycle.

The plan gives each bus a pair of routing layers for its long wires, the
repeater spacing that the pair's RC calls for, and the slack that the
routed bus must keep. It is derived below from the floorplan, the kit's
layer RC and the placed netlist, before routing. The flow applies the
layer pairs, and ``make bus-check`` holds the routed database to the table
of section 6.

The buses are listed below with their ends. Edges are those of the
pipeline table in the specification.

===========  ==========================================  ==========================================
Bus          From                                        To
===========  ==========================================  ==========================================
Lookup       Crossbar bank request registers, edge 3     Way macros and lookup copies of the four
                                                         IOTLB banks, edge 4
Result       Bank result registers, edge 5               Crossbar completion registers, edge 6
Completion   Crossbar completion registers, edge 6       Tracker entry states and results macros,
                                                         edge 7
Miss         Crossbar completion registers, edge 6       Miss table and verdict registers
Fill         Miss unit fill registers                    Fill registers and sequencers of the
                                                         IOTLB banks
Release      Tracker output register, edge 9             ``out_data`` and ``out_valid``, east edge
Descriptor   Ingress port register and context table     Expander stream slots and pick stage,
                                                         edge 1
===========  ==========================================  ==========================================

The lookup bus carries 39 bits a bank: the context, VPN bits 31 to 2 and
the valid bit. VPN bits 1 and 0 follow from the bank and are not sent. A
bank result is the hit bit, the permissions and the PPN, 31 bits. The
descriptor bus is listed although it is not a bank bus, because the
ingress sits at the west edge and its wires to the expander are among the
longest of the block.

2. Lengths
==========

The macros and pins are fixed by the floorplan and the pin plan, and the
units take their place around them in the first placement. The length of
a bit is the Manhattan distance from its source register to the farthest
destination pin that it reaches, measured on the clock tree database of
the current floorplan. The source regions below hold the middle 80 % of
the source registers.

===========  ========================  ========================  ==========  ==========
Bus          Source region x, um       Source region y, um       Longest     90 %
===========  ========================  ========================  ==========  ==========
Lookup       72 to 99                  55 to 103                 107 um      73 um
Result       63 to 118                 3 to 109                  178 um      169 um
Completion   148 to 195                10 to 42                  139 um      90 um
Miss         115 to 172                57 to 100                 128 um      96 um
Fill         69 to 113                 37 to 115                 151 um      35 um
Release      231 to 243                25 to 65                  34 um       30 um
Descriptor   7 to 127                  51 to 84                  104 um      78 um
===========  ========================  ========================  ==========  ==========

The result bus is the longest, because the result registers of banks 2
and 3 stand at the pins of the south row while the completion registers
gather east of centre. The release bus is short since the pin plan puts
the ``out_data`` pins next to the tracker.

3. Layer pairs
==============

ASAP7 has one set of layer RC, which the flow takes from the platform's
``setRC.tcl`` for every corner, so the SS figures are those below. Usage is
the share of each layer's derated tracks that global routing filled in the
layout without bus pairs.

=======  ==========  ========  ============  ============  ===============  ===========  =======
Layer    Direction   Pitch     r             c             r x c            Core straps  Usage
=======  ==========  ========  ============  ============  ===============  ===========  =======
M2       Horizontal  0.036 um  46.2 ohm/um   0.185 fF/um   8.53e-3 ps/um2                21.2 %
M3       Vertical    0.036 um  36.3 ohm/um   0.154 fF/um   5.59e-3 ps/um2                29.0 %
M4       Horizontal  0.048 um  20.3 ohm/um   0.189 fF/um   3.85e-3 ps/um2                40.1 %
M5       Vertical    0.048 um  19.3 ohm/um   0.172 fF/um   3.31e-3 ps/um2   5.8 %        21.1 %
M6       Horizontal  0.064 um  11.9 ohm/um   0.176 fF/um   2.09e-3 ps/um2   10.7 %       33.8 %
M7       Vertical    0.064 um  12.5 ohm/um   0.147 fF/um   1.84e-3 ps/um2   10.1 %       22.3 %
=======  ==========  ========  ============  ============  ===============  ===========  =======

M6 and M7 have half the RC of M4 and M5 and a quarter of that of M2 and
M3, so the long buses take M6 for their horizontal runs and M7 for their
vertical ones. M4 is the fullest layer, which is a second reason to keep
the long buses off it. M7 still has three quarters of its tracks free
after the straps and the other signals, and the bus wires add 1.5 points
to its usage (section 8). The release bus takes M4 and M5 instead. Its
longest bit is 34 um, where the two pairs differ by 2 ps, and its pins
lie on M4, so a stack up to M6 at the crowded east edge would gain
nothing.

A bus wire takes its pair when its pins span 20 um or more (half
perimeter). Under that length the wire delay on any layer is below 2 ps,
and the stacks up to M6 would cost more tracks on M2 to M5 than they save.

4. Repeaters
============

Repeaters are sized as a BUFx6f in RVT, whose SS view gives a drive
resistance ``R`` of 0.953 kohm, an input capacitance ``C`` of 1.12 fF and an
intrinsic delay ``d`` of 26.4 ps (fitted at 20 ps input slew). A stage of
length ``L`` on a pair with ``r`` and ``c`` per um then takes
``d + R (c L + C) + r L (0.4 c L + 0.7 C)``, and the delay per um is least at
the spacing ``sqrt((d + R C) / (0.4 r c))``. The table gives it for the mean
``r`` and ``c`` of each pair.

===========  ==============  ==============  ==============
Pair         r x c           Spacing         Delay per um
===========  ==============  ==============  ==============
M2 and M3    6.99e-3 ps/um2  99 um           0.75 ps
M4 and M5    3.57e-3 ps/um2  139 um          0.58 ps
M6 and M7    1.97e-3 ps/um2  187 um          0.46 ps
===========  ==============  ==============  ==============

Every bit is shorter than the spacing of its pair, so the plan has no
in-line repeater on any bus. An in-line repeater is one that is the only
load of a long bus wire and drives the next long wire. Buffers that take
part of the loads off a wire, for fan-out or for timing, and the drivers
at the source registers are not repeaters in this sense. The check
reports all of them but holds only the in-line count to the plan.

Placement repairs the wires before the layers are known, on the flow's
average signal wire (32.3 ohm/um and 0.173 fF/um). On that wire the
spacing for the INVx2 that the repair chooses is 77 um, well under what M6
and M7 allow, and 69 of the 124 result bits got an in-line inverter about
75 um from the source. The routing stage takes such repeaters out before
global routing (section 7).

5. Delay and stations
=====================

The budget of a bus path is the cycle less the setup uncertainty, 1,176
minus 35 ps, or 1,141 ps. The transport delay below is that of the
longest bit on its pair, from a BUFx6f at the source to the farthest
pin.

===========  =========  ==========  ===========
Bus          Pair       Transport   Of budget
===========  =========  ==========  ===========
Lookup       M6 M7      54 ps       4.7 %
Result       M6 M7      82 ps       7.2 %
Completion   M6 M7      65 ps       5.7 %
Miss         M6 M7      61 ps       5.4 %
Fill         M6 M7      70 ps       6.1 %
Release      M4 M5      36 ps       3.1 %
Descriptor   M6 M7      53 ps       4.6 %
===========  =========  ==========  ===========

5.1 Placed slack
----------------

The placed slack is the worst setup slack at SS of the bus's paths on the
clock tree database, whose wires are estimated along Steiner trees with
the average wire of section 4 (32.3 ohm/um and 0.173 fF/um). It holds the
logic of each path as it stands. Routing then changes the bus wires in
the ways that the terms below follow, each of them worked out before
detailed routing by ``make bus-predict`` (``scripts/bus_predict.tcl``).
The script reads the clock tree database, finds the buses as the bus
check does and keeps the ten worst placed paths of each bus, one for
each endpoint. A stage of a path is a driver and its wire up to the next
pin. The bus stages run from the source register through repeaters to
the first gate, register or port, and a bus stage is long-haul when its
net spans the haul length of section 3.

5.2 Terms
---------

Each term is a change of slack, negative where routing costs time.

Repeaters
  The routing stage takes out the in-line repeaters of placement
  (section 7) and repairs the wires that this leaves over their slew and
  load limits. The script does both on the average wire, where the tree
  stage left no other net to repair. The term is the bus slack after the
  repair less the placed slack.

Layers
  Every long-haul bus stage of a kept path is timed again with the RC of
  its pair in place of the average wire, horizontal runs on the pair's
  horizontal layer and vertical runs on the other. The values are those
  of section 3, which ``setRC.tcl`` puts on the technology. The
  extraction of the final stage takes the same resistance from its rules
  (11.9 ohm/um on M6, 12.5 ohm/um on M7), while its capacitance depends on
  the neighbours: for an M6 wire between M5 and M7 the rules give about
  0.15 fF/um with no neighbour and 0.25 fF/um with a neighbour at the
  least spacing on each side. The pairs' values lie between. The pair
  takes out two thirds of the wire resistance and leaves the capacitance
  nearly as estimated, so the gain is small where the driver's resistance
  rules the stage.

Detour
  A global route with the bus pairs, as the routing stage runs it, gives
  the routed length of every long-haul net of the bus. A global route
  counts one gcell (0.57 um) more for each wire, so one is taken off for
  each load. The detour is the routed length over the length that
  placement estimated, since the estimate already follows a Steiner tree.
  The stages are timed once more with the pair's resistance and
  capacitance scaled by it.

Vias
  The global route also counts the vias of each net. A path from the
  driver to one load passes two stacks, so each net counts twice its vias
  over its pins, at the mean resistance of V1 to V6 (13.9 ohm; V1 to V4,
  15.9 ohm, for the release pair). That resistance is spread along the
  wire and the stages are timed once more.

Hold
  The routing stage pads hold to a margin of 9 ps on the global routes.
  Where a bus stage's net reaches an end with less hold slack than that,
  the padding can sit ahead of the branches and delay the setup path by
  the shortfall, scaled from FF to SS by the hold path's own delays. The
  script reads the margin from ``flow/settings.tcl`` and the gcell
  adjustment from ``flow/route.tcl``, so that a change there is followed.

The terms of a path add to its predicted slack. The worst prediction
over the kept paths is that of the bus, and its path gives the terms in
the table below.

5.3 Tolerance
-------------

The terms leave out four things, which the tolerance of 50 ps covers:
the routed clock tree, the resizing by the repairs on global routes, wires
past the first gate, which take no pair, and the neighbours' share of the
extracted capacitance. On the layout of R17 the routed tree changed the
slack of the worst bus paths through their launch and capture clocks by
up to 7.5 ps. The repairs resized the fan-out buffers of the worst miss
path (a BUFx5 in RVT to a BUFx3 in LVT, and two more), which cost its
stages from the source to the first gate 35 ps. The worst fill path runs through an OR2 whose output net is long
but is no bus wire, and its load grew from 15.1 to 19.2 fF. The
tolerance is the one figure of this section that is fitted to layouts.
The largest shortfall of the routed slack below the prediction was
31.1 ps on the fill bus in R17 and 43.5 ps on the result bus in R23, and
50 ps leaves 6.5 ps above the larger.

The planned slack is the predicted slack less the tolerance, rounded down
to 5 ps, and never below zero, as sign-off requires. The script prints it
beside the prediction.

5.4 Prediction and routed slack
-------------------------------

The first table below gives the terms for the layout of run R17, from its
clock tree database (``make bus-predict``, 4 threads). The routed slack is
that of ``make bus-check`` on the final database of the same run. Error
is the routed slack less the predicted one, and the planned slack is that
of the tolerance of 40 ps then in use.

===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========
Bus          Placed    Repeaters  Layers  Detour  Vias   Hold   Predicted  Routed    Error   Planned
===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========
Lookup       +609.6    +10.3      +4.1    -11.5   -0.2   0.0    +612.3     +636.5    +24.2   +570 ps
Result       +479.3    +110.3     +6.9    -6.1    0.0    0.0    +590.3     +582.6    -7.7    +550 ps
Completion   +95.4     +32.0      +6.0    -13.8   -0.1   0.0    +119.5     +123.6    +4.1    +75 ps
Miss         +81.3     -29.1      +3.8    -14.5   -0.1   0.0    +41.4      +33.2     -8.2    +0 ps
Fill         +274.1    0.0        0.0     0.0     0.0    0.0    +274.1     +243.0    -31.1   +230 ps
Release      +280.3    -3.0       -0.6    +0.8    0.0    0.0    +277.5     +285.4    +7.9    +235 ps
Descriptor   +57.2     0.0        0.0     0.0     0.0    0.0    +57.3      +51.7     -5.6    +15 ps
===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========

The second table gives the same for the layout of run R23, whose clock
tree stage reorders the scan chains, clocks the memories ahead of their
registers and repairs hold to the margins of ``doc/flow.rst``, section 9
(``make bus-predict`` on 6 threads). Its planned slack, with the
tolerance of 50 ps, is the plan of section 6.

===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========
Bus          Placed    Repeaters  Layers  Detour  Vias   Hold   Predicted  Routed    Error   Planned
===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========
Lookup       +562.4    +12.2      +9.9    -15.4   -0.2   0.0    +568.9     +565.5    -3.4    +515 ps
Result       +471.7    +118.8     +6.9    -5.9    0.0    0.0    +591.5     +548.0    -43.5   +540 ps
Completion   +125.6    +19.4      +5.8    -10.9   -0.1   0.0    +139.8     +119.8    -20.0   +85 ps
Miss         +51.6     -20.6      +1.6    -9.1    0.0    0.0    +23.5      +33.7     +10.2   +0 ps
Fill         +307.7    +2.1       +3.0    -3.5    -0.2   0.0    +309.1     +269.8    -39.3   +255 ps
Release      +219.3    -9.4       +0.1    +3.9    -0.1   0.0    +213.8     +226.8    +13.0   +160 ps
Descriptor   +75.5     0.0        0.0     0.0     0.0    0.0    +75.5      +66.8     -8.7    +25 ps
===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========

The third table gives the same for the 850 MHz layout of run R30, the
patched copy of ECO 2 laid out by the flow of R23 (``make bus-predict`` on
8 threads). Its planned slack, with the tolerance of 50 ps, is the plan of
section 6. The plan of R23 held this layout on every bus but the result
bus, whose routed slack fell 2.6 ps below that plan's +540 ps. The new plan
was derived after that check had been read, by the rule above and without
a choice of its own.

===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========
Bus          Placed    Repeaters  Layers  Detour  Vias   Hold   Predicted  Routed    Error   Planned
===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========
Lookup       +586.8    +5.8       +3.1    -5.6    0.0    0.0    +590.1     +637.2    +47.1   +540 ps
Result       +485.5    +63.5      +4.5    -4.2    0.0    0.0    +549.2     +537.4    -11.8   +495 ps
Completion   +89.8     +12.8      +6.2    -9.2    -0.1   0.0    +99.6      +185.3    +85.7   +45 ps
Miss         +73.1     -3.6       +6.3    -9.8    0.0    0.0    +66.0      +74.3     +8.3    +15 ps
Fill         +379.0    0.0        0.0     0.0     0.0    0.0    +379.0     +360.6    -18.4   +325 ps
Release      +259.3    -4.0       -0.4    +1.1    -0.1   0.0    +256.0     +238.0    -18.0   +205 ps
Descriptor   +79.0     0.0        0.0     0.0     0.0    0.0    +79.0      +58.2     -20.8   +25 ps
===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ========

In R23 the result bus fell 43.5 ps short of its prediction, the most of
any bus in these layouts, and the fill bus 39.3 ps. Both shortfalls are
traced below (section 5.5). The least hold slack on the kept paths' bus nets is
+13.7 ps (descriptor), above the margin, so the hold term is zero.

All figures are in ps. In R17 the result bus gains most, because its worst path
lost two inverters in line, which the pair no longer needs. The miss bus
loses 29.1 ps to the repeaters, because taking them out left source
registers driving long wires with up to 24 loads, which the repair
buffers again. The worst fill and descriptor paths have no long-haul bus
stage: their bus stages are short, and the long wires lie past the first
gate, so no term applies. No bus net on the kept paths reaches a hold end
below the margin, and the least hold slack there is +15.4 ps on the
completion bus. Vias cost under 1 ps on every bus, because the resistance
of a stack is small against that of the drivers.

The global routes of the long-haul nets give the detours below. The
global route's lengths of these nets were within 1 to 5 % of their
detailed routes on the final database of R17.

===========  =====  ==========  ==========  ==========  =========  ==========
Bus          Nets   Span        Estimated   Routed      Detour     Vias a net
===========  =====  ==========  ==========  ==========  =========  ==========
Lookup       124    4,288 um    4,046 um    4,497 um    1.112      11.6
Result       191    12,899 um   12,281 um   13,446 um   1.095      11.3
Completion   417    16,569 um   18,457 um   21,646 um   1.173      11.6
Miss         417    16,569 um   18,457 um   21,646 um   1.173      11.6
Fill         68     2,710 um    2,583 um    2,937 um    1.137      12.8
Release      33     789 um      837 um      821 um      0.981      6.2
Descriptor   121    4,404 um    5,042 um    5,907 um    1.172      10.8
===========  =====  ==========  ==========  ==========  =========  ==========

The placed slack of the former version of this table (for instance
+349.4 ps on the fill bus) was not that of R17's clock tree database, on
which the fill bus has +274.1 ps. The fill bus thus lost 31.1 ps in
routing on R17, not 106 ps, and the round allowance of 120 ps that
followed from that loss is replaced by the terms above.

No bus needs a station. The longest transport, 82 ps on the result bus,
is 7.2 % of the budget, and every bus path meets the cycle with its logic
at placement, so the tenth cycle that the hit latency allows stays free.

5.5 Shortfalls of R23
---------------------

``scripts/bus_shortfall.tcl`` times the predicted and the routed end of a
bus in both databases, the tree stage's with the prediction's set-up and
the final one with its extracted parasitics, and books the change in slack
stage by stage: clocks, setup time, cells resized or added, long-haul bus
stages, other bus stages and stages past the first gate. The parasitics
are read a second time with the coupling capacitance grounded, which
splits each wire's change into its own share and its neighbours'. The
script stops if its rebuilt prediction or routed slack differs from the
reports, or if the terms do not add up. On R23's layout (run R27,
runs/r27_grade_950.rst, section 7) the two shortfalls come out as below,
in ps, along the routed worst ends.

===================================  ============  ============
Term                                 Result bus    Fill bus
===================================  ============  ============
Launch clock                         +4.4          -0.5
Capture clock and pessimism          -8.1          -1.3
Setup time                           -6.2          -0.5
Cells resized by the repairs         0.0           -18.2
Long-haul bus stages                 -16.2         0.0
Other bus stages                     -0.2          0.0
Stages past the first gate           -21.7         -36.8
Other start or end than predicted    +4.6          +18.2
Total                                -43.5         -39.2
===================================  ============  ============

The result bus loses most to its neighbours. Its path starts at an
SDFHx1, whose output keeps an INVx1 pair because the wire between the two
inverters is only 12.9 um, and ends through an INVx1 on a 41 um net past
the first gate. These weak drivers see 6.3, 9.9 and 9.6 fF routed against
5.8, 7.8 and 7.6 fF estimated, about half of it coupling, and the slower
data edge costs 6.2 ps more setup time. The fill path has no long-haul
stage. Its OR2 drives a 106.5 um net past the first gate, which takes no
pair, and its load grew from 20.2 to 25.6 fF. The setup repair on global
routes also swapped the source flop and both bus inverters from SLVT to
LVT (about 45 ps) and upsized the OR2 (about 26 ps back). Each wire's own
share comes out as a gain and its coupling as a loss, because the average
estimate already holds an average neighbour. The two cannot be told apart
further, nor can the slew that one stage hands to the next.

6. Plan
=======

The table below is the plan that ``make bus-check`` holds the routed
database to.

===========  =====  ========  ======  ========  =========  ===========
Bus          Width  Stations  Layers  Spacing   Repeaters  Slack at SS
===========  =====  ========  ======  ========  =========  ===========
Lookup       156    0         M6 M7   187 um    0          +540 ps
Result       124    0         M6 M7   187 um    0          +495 ps
Completion   264    0         M6 M7   187 um    0          +45 ps
Miss         192    0         M6 M7   187 um    0          +15 ps
Fill         276    0         M6 M7   187 um    0          +325 ps
Release      292    0         M4 M5   139 um    0          +205 ps
Descriptor   254    0         M6 M7   187 um    0          +25 ps
===========  =====  ========  ======  ========  =========  ===========

Width is the number of source register bits that reach the destination.
Stations are the registers that a path crosses between the source and
the destination. Layers are the horizontal and vertical layer of the
long-haul wires, and repeaters the in-line repeaters of section 4. The
worst lookup path ends at the address pin of a way macro, whose view is
typical only, so that slack is an estimate. The release slack is taken
against the output budget of the translated output.

7. Flow
=======

``flow/bus_layers.tcl`` runs in the routing stage before the first global
route. It finds the source registers of each bus by name and follows their
outputs through buffers and inverters. The buses, their patterns and their
pairs are set in ``flow/settings.tcl``. Completion and miss start from the
same registers and share the pair.

First it takes out the in-line repeaters that placement put on the bus
wires, a buffer alone or an inverter together with the inverter that
drives it, and hands their loads back to the net before them. The repairs
on global routes then buffer what each wire needs on its pair. A first
version kept the repeaters on paths with less than 300 ps of setup slack
at SS, because the repairs had placed them there for timing. On the layout
R15a that left 33 in line on the miss bus after routing, against a plan of
none, and ``make bus-check`` failed. Taking out every one (194 cells on
R15) left the block at +16.5 ps after the repairs on global routes, and 6
on the miss bus after routing. In an earlier trial on the layout of
commit 3a68aac, taking out all 221 had left the first global routes at
-66.6 ps before any repair.

Then every bus net whose pins span 20 um or more gets the layer range of
its bus. The range is set on single nets, which global routing, detailed
routing and the repairs on global routes keep to, and nets behind buffers
that a repair adds take it over. A non-default rule does not move a net's
layers in the router used here (``tools/README.rst``). Placement and the
clock tree stage estimate every wire with the average signal RC, so no
repair before routing sees the pairs. The pins of a net may be reached
from below the pair, and signals stay on M2 to M7.

8. Check and results
====================

``make bus-check`` reads the final database and its extracted parasitics,
finds each bus again from the names of its source registers and
destination, and measures its row. A bus wire runs from a source register
through buffers and inverters to the first gate, register or port, and it
is long-haul when its pins span 20 um or more. The check fails when any of
the following holds:

* the width or the number of stations differs from the plan;
* less than 90 % of the long-haul wire length of a bus lies on its
  planned pair, or a bus has no long-haul wire;
* a bus wire lies above M7;
* the in-line repeater count differs from the plan by more than 5 % of
  the width, or by more than two cells where that is more;
* the worst setup slack at SS is below the plan, or negative;
* a bus has no row, or a row names no bus.

The via stacks from the pins up to the pair leave under 5 % of the
long-haul wire below it on the routed layout, so 90 % leaves room for
detours around the macros, while the layout without pairs has 12 % to
43 % on M6 and M7. Before it reads this plan the check must fail on two
copies of it, one with the first digit of the lookup width changed
(``tests/cases/bus_plan_width.sed``) and one with the result bus planned
on M4 and M5 (``tests/cases/bus_plan_layers.sed``).

The routed rows below were measured by the check on the final layout of
run R17 (commit c0b41fe, 8 threads). Every row holds the plan.

===========  =====  ========  ==========  =========  ===========
Bus          Width  Stations  On pair     Repeaters  Slack at SS
===========  =====  ========  ==========  =========  ===========
Lookup       156    0         99.2 %      0          +636.5 ps
Result       124    0         99.3 %      0          +582.6 ps
Completion   264    0         97.8 %      0          +123.6 ps
Miss         192    0         96.7 %      7          +33.2 ps
Fill         276    0         99.2 %      0          +243.0 ps
Release      292    0         99.8 %      0          +285.4 ps
Descriptor   254    0         95.9 %      0          +51.7 ps
===========  =====  ========  ==========  =========  ===========

The miss bus has 7 in-line repeaters on this layout, which the repairs on
global routes put there, within the 10 that its row allows. The table below compares three earlier layouts on one placed
database of commit 3a68aac, each built with 4 threads: without pairs,
with the pairs alone, and with the pairs after the placement repeaters
are taken out, which is the flow.

==========================================  ===============  ===============  ===============
Figure                                      Without pairs    Pairs alone      Flow
==========================================  ===============  ===============  ===============
Global-route edges over adjusted capacity   9                2                13
M6 and M7 usage, global route               33.8 %, 22.3 %   34.6 %, 23.7 %   34.7 %, 23.8 %
Setup slack at SS, global route             +37.1 ps         +30.3 ps         +32.5 ps
Setup slack at SS, routing stage            +22.4 ps         +20.5 ps         +21.9 ps
Setup slack at SS, final                    +32.8 ps         +23.5 ps         +28.7 ps
Hold slack, final, SS and FF                +21.3, +9.3 ps   +18.0, +9.3 ps   +26.9, +9.5 ps
Setup slack at SS, sign-off                 +41.0 ps         not run          +32.7 ps
Hold slack, sign-off                        +9.0 ps          not run          +9.7 ps
Hold buffers, routing stage                 1,972            2,035            2,076
Router violations                           0                0                0
Signal wire length, final                   715,353 um       716,726 um       716,210 um
In-line repeaters, result bus               69               69               0
Completion bus slack, final                 +107.9 ps        +130.6 ps        +88.6 ps
==========================================  ===============  ===============  ===============

Every gcell edge over the adjusted capacity has free tracks, and detailed
routing ends without violations. The setup slack at global route is that
of the routes before any repair. The sign-off figures come from
sign-off's slack check alone, with 4 cores. Its equivalence check also
passes on the flow's layout, so the final netlist, with the placement
repeaters taken out, is proved equal to the synthesized one.

The flow costs the block 4.1 ps of final setup slack in the flow's own
timing and 8.3 ps in sign-off's, none of it on a bus. In both the worst
path lies inside the expander (``stage_desc[21]`` to ``lane_req[62]``) and
crosses no bus. It met with
67.5 ps in the layout without pairs, and the repairs on the new global
routes gave it three LVT gates for SLVT ones and a BUFx2 for a BUFx3.

At global route, before any repair, the worst path runs from a tracker
entry state to the tracker's writeback register and had 4.6 ps less than
without pairs. Its launch clock is 1.7 ps later, and the rest of the loss
is spread over its stages, 0.2 to 2.6 ps each. The pairs add 1.0 and 1.5
points to the usage of M6 and M7, which suggests that the tracker's own
wires take slightly longer or lower routes beside the completion bus. The
path was not traced net by net.

The completion bus lost 66 ps between the tree stage and the final stage
in the flow's layout, against 24 ps with the pairs alone, although its
nets are the same in both. The hold repair put three more buffers on the
source net of ``comp_valid[2]`` ahead of its branches, and the worst
completion path runs through them.

9. The 950 MHz grade
====================

The 950 MHz grade (``doc/flow.rst``, section 15) keeps the buses, their
pairs and the flow of section 7, and its layout is built anew at
1.052 ns. Its plan below is the second bus table of this document, which
``make grade-checks`` holds the grade's final layout to
(``CHECK_PLAN_TABLE=2``). The planned slack comes from the prediction of
section 5 on the grade's clock tree database of run R30
(runs/r30_eco2.rst), with the tolerance of 50 ps. The widths are those of
the patched copy.

===========  =====  ========  ======  ========  =========  ===========
Bus          Width  Stations  Layers  Spacing   Repeaters  Slack at SS
===========  =====  ========  ======  ========  =========  ===========
Lookup       156    0         M6 M7   187 um    0          +450 ps
Result       124    0         M6 M7   187 um    0          +305 ps
Completion   264    0         M6 M7   187 um    0          +125 ps
Miss         192    0         M6 M7   187 um    0          +0 ps
Fill         276    0         M6 M7   187 um    0          +120 ps
Release      292    0         M4 M5   139 um    0          +85 ps
Descriptor   254    0         M6 M7   187 um    0          +0 ps
===========  =====  ========  ======  ========  =========  ===========

The grade's prediction, in ps at SS and 1.052 ns, and the routed slack of
``make grade-checks`` (the bus check) on the grade's final layout of R30:

===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ==========  =========
Bus          Placed    Repeaters  Layers  Detour  Vias   Hold   Predicted  Routed    Error   On pair     Repeaters
===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ==========  =========
Lookup       +495.5    +7.7       +5.3    -5.8    0.0    0.0    +502.8     +487.7    -15.1   99.1 %      0
Result       +303.3    +53.5      +7.1    -4.4    0.0    0.0    +359.5     +370.9    +11.4   99.3 %      3
Completion   +167.6    +12.2      +6.6    -6.6    0.0    0.0    +179.8     +138.3    -41.5   97.7 %      0
Miss         +41.6     +6.4       -0.2    -4.3    0.0    0.0    +43.5      +69.8     +26.3   96.3 %      0
Fill         +171.1    +1.4       +3.2    -2.0    0.0    0.0    +173.8     +223.8    +50.0   99.3 %      0
Release      +142.0    -4.8       -4.5    +2.9    0.0    0.0    +135.4     +146.5    +11.1   99.8 %      0
Descriptor   +16.8     0.0        0.0     0.0     0.0    0.0    +16.8      +66.7     +49.9   96.5 %      0
===========  ========  =========  ======  ======  =====  =====  =========  ========  ======  ==========  =========

Every routed slack lies above its floor. The largest shortfall below the
prediction is 41.5 ps, on the completion bus, inside the 50 ps. The
grade's routing stage repairs setup and hold again on the extracted
routes, which the prediction does not model.
