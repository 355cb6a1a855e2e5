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

Note that placement repairs wires before the layers are known, on the
flow's average signal wire (32.3 ohm/um and 0.173 fF/um). On that wire
the spacing for the INVx2 that the repair chooses is 77 um, a third of
what M6 and M7 allow. The result bus gets in-line inverters about 75 um
apart there (section 8).

5. Delay and stations
=====================

The budget of a bus path is the cycle less the setup uncertainty, 1,176
minus 35 ps, or 1,141 ps. The transport delay below is that of the
longest bit on its pair, from a BUFx6f at the source to the farthest
pin. The placed slack is the worst setup slack at SS of the bus's paths
on the clock tree database, whose wires are estimated with the average
wire above, so it holds the logic of each path as it stands.

===========  =========  ==========  ===========  ===========  ===========
Bus          Pair       Transport   Of budget    Placed       Planned
===========  =========  ==========  ===========  ===========  ===========
Lookup       M6 M7      54 ps       4.7 %        +629.3 ps    +595 ps
Result       M6 M7      82 ps       7.2 %        +491.4 ps    +460 ps
Completion   M6 M7      65 ps       5.7 %        +154.8 ps    +120 ps
Miss         M6 M7      61 ps       5.4 %        +59.0 ps     +25 ps
Fill         M6 M7      70 ps       6.1 %        +349.4 ps    +315 ps
Release      M4 M5      36 ps       3.1 %        +293.8 ps    +260 ps
Descriptor   M6 M7      53 ps       4.6 %        +86.7 ps     +55 ps
===========  =========  ==========  ===========  ===========  ===========

The planned slack is the placed slack less 30 ps, rounded down to 5 ps.
The 30 ps cover what routing adds to a bus path after the tree stage:
hold buffers, vias, detours and the routed clock. In the layout without
the pairs, the completion path lost 47 ps between the tree stage and the
final stage, with its long wires on M2 to M5, and the fill path 37 ps.
The pairs must keep that loss under 30 ps.

No bus needs a station. The longest transport, 82 ps on the result bus,
is 7.2 % of the budget, and every bus keeps a positive planned slack, so
the tenth cycle that the hit latency allows stays free.

6. Plan
=======

The table below is the plan that ``make bus-check`` holds the routed
database to.

===========  =====  ========  ======  ========  =========  ===========
Bus          Width  Stations  Layers  Spacing   Repeaters  Slack at SS
===========  =====  ========  ======  ========  =========  ===========
Lookup       156    0         M6 M7   187 um    0          +595 ps
Result       124    0         M6 M7   187 um    0          +460 ps
Completion   264    0         M6 M7   187 um    0          +120 ps
Miss         192    0         M6 M7   187 um    0          +25 ps
Fill         276    0         M6 M7   187 um    0          +315 ps
Release      292    0         M4 M5   139 um    0          +260 ps
Descriptor   254    0         M6 M7   187 um    0          +55 ps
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
route. It finds the source registers of each bus by name, follows their
outputs through buffers and inverters, and gives every net whose pins
span 20 um or more the layer range of its bus. The buses, their patterns
and their pairs are set in ``flow/settings.tcl``. Completion and miss
start from the same registers and share the pair.

The range is set on single nets, which global routing, detailed routing
and the repairs on global routes keep to, and nets behind buffers that a
repair adds take it over. A non-default rule does not move a net's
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
the current floorplan with the pairs applied, built with 4 threads.

===========  =====  ========  ==========  =========  ===========
Bus          Width  Stations  On pair     Repeaters  Slack at SS
===========  =====  ========  ==========  =========  ===========
Lookup       156    0         99.0 %      0          +651.1 ps
Result       124    0         99.1 %      69         +513.9 ps
Completion   264    0         97.6 %      0          +130.6 ps
Miss         192    0         96.0 %      5          +51.3 ps
Fill         276    0         99.1 %      0          +324.2 ps
Release      292    0         99.8 %      0          +295.2 ps
Descriptor   254    0         96.0 %      0          +72.7 ps
===========  =====  ========  ==========  =========  ===========

Every row holds the plan but the repeaters of the result bus. Its 69
in-line inverters were placed by the repairs during timing-driven
placement, about 75 um apart on the average wire (section 4), and they
stay when the wires move to M6 and M7. The result bus therefore fails the
check. Taking them out before global routing, so that the repairs on
global routes buffer what the pair needs, is not yet tried.

The table compares the layout with and without the pairs, on the same
placed database and 4 threads.

==========================================  ===============  ===============
Figure                                      Without pairs    With pairs
==========================================  ===============  ===============
Global-route edges over adjusted capacity   9                2
M6 and M7 usage, global route               33.8 %, 22.3 %   34.6 %, 23.7 %
Setup slack at SS, global route             +37.1 ps         +30.3 ps
Setup slack at SS, routing stage            +22.4 ps         +20.5 ps
Setup slack at SS, final                    +32.8 ps         +23.5 ps
Hold slack, final, SS and FF                +21.3, +9.3 ps   +18.0, +9.3 ps
Router violations                           0                0
Signal wire length, final                   715,353 um       716,726 um
==========================================  ===============  ===============

The pairs cost the block 9.3 ps of final setup slack, none of it on a bus.
At global route the worst path, into the tracker's writeback register,
lost 6.8 ps. It runs through a buffered fan-out of a tracker entry state
(``net3731``, ``net7252`` and ``net8689``, 185 um), whose share of M6 and M7
fell from 42 % to 34 % where the completion bus now takes those layers
over the tracker. In the final layout the worst path lies inside the
expander (``stage_desc`` to ``lane_req``) and crosses no bus. It met with
47.7 ps in the layout without pairs, and the repairs on the new global
routes gave it four smaller gates, which cost 24 ps.
