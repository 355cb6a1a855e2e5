..
   ===========================================================================
   flow.rst: physical flow of tbu from floorplan to GDS
   ===========================================================================

=========================
Lusk-TBU physical flow
=========================

1. Design
=========

The ``tbu`` block is laid out flat from one synthesized netlist, in eight
stages that each save a database and a DEF under ``build/flow``: floorplan,
scan flop swap, taps, power grid, placement, clock tree, routing and final
views. Placement includes the stitching of the scan chains, buffering of
ports and high fan-out nets, a setup repair and legalization. The scripts are in ``flow/``, with every
size and margin in ``flow/settings.tcl``; ``tools/README.rst`` names the tool
that runs each stage.

The constraints in ``constraints/tbu.sdc`` serve synthesis, layout and
sign-off. Sign-off names its mode (``func`` or ``shift``) and holds
``scan_en`` by case analysis, as the Lusk-TBU specification, section 7,
requires. Synthesis and layout read the file without a mode and get the
functional clock with ``scan_en`` free, so that shift paths get hold repair
together with the functional ones.

The make targets are listed below. A step reruns only when the content of
its inputs changes.

=====================  ====================================================
Target                 Result
=====================  ====================================================
``synth``              ``build/synth/tbu.v``
``floorplan``          ``build/flow/floorplan/tbu.odb`` and ``.def``
``place``              ``build/flow/place/tbu.odb``, ``.def`` and ``.v``
``cts``                ``build/flow/cts/tbu.odb`` and ``.def``
``route``              ``build/flow/route/tbu.odb`` and ``.def``
``final``              ``build/flow/final/tbu.odb``, ``.def``, ``.v``,
                       ``.spef`` and ``.gds``
``image``              ``doc/layout.png``, from the final DEF
``sources``            ``signoff/tbu_sources.toml``, bump feed points
``ir``                 ``build/flow/ir/tbu.rpt``, static drop when placed
``ci-flow``            Synthesis through placement, then the CI checks
``equivalence``        Placed netlist proved equal to the RTL
``early``              Sign-off's early run on the placed DEF
``check-floorplan``    Floorplan and scan targets of the placed design
=====================  ====================================================

2. Outline
==========

The core is sized from the synthesized netlist at 52 % utilization (cells
and macros over the core) and an aspect ratio of 1.6, then rounded up to the
site width (0.054 um) and the row height (0.27 um). A margin of 1.08 um
(four rows) separates core and die for the pins. Synthesis of the current
RTL gives the outline below.

========================  ======================
Item                      Value
========================  ======================
Cell area                 10,438 um2
Macro area                8,997 um2
Core                      244.57 x 153.09 um
Die                       246.73 x 155.25 um
Utilization               51.9 %
========================  ======================

The core is never narrower than the longer macro row with its least open
channel (section 3), which is 213 um. The outline follows the RTL until it
is frozen.

3. Macro rows
=============

The 19 macros stand in two rows, flush with the north and south core edges,
and are found by master and instance name. Each group below is a facing
pair across a 14 um channel, the west macro mirrored (MY) so that its pins
on M4 face the channel, or a single macro in R0. Groups are packed from the
west and east ends 4 um apart, which the 2 um halos of both neighbours
block, and the space left between the two ends is one open channel. A
macro is never turned by 90 degrees, because its pins would then leave M4.

=======  =========================================================  ==========
Row      Groups, west to east                                       Open
=======  =========================================================  ==========
North    metadata 0 and 1, IOTLB bank 0, IOTLB bank 1, walk cache;  53.45 um
         page-request queue at the east end
South    metadata 2 and 3, IOTLB bank 2, IOTLB bank 3;              45.53 um
         results 0 and 1, results 2 and 3 at the east end
=======  =========================================================  ==========

Rows are cut 2 um around every macro, so the 14 um channels keep 10 um of
rows with taps. The router's routability check finds no crowded place after
placement, and its tightest gcell lies on the pin edge of a results macro,
inside the macro, so no channel carries a soft blockage.

4. Pins
=======

Pins sit on M4 on the west and east edges and on M5 on the north and south
edges. On the west and east edges they are kept to the band between the
macro rows, so that their wires start among the cells.

=======================================  ==========  ======
Ports                                    Edge        Pins
=======================================  ==========  ======
``desc_*``                               West        130
``out_*``, ``axi_*``                     East        496
``ptw_*``, ``pri_*``                     North       198
``clk``, ``rst_n``, ``scan_*``           South       35
=======================================  ==========  ======

Every pin is placed by ``place_pin`` at a position that the floorplan
script computes from the pin plan of the specification (section 9.1), so
the order of the pins never depends on the netlist. The groups and their
port order are listed in ``flow/settings.tcl``. The script places each
group from an anchor that it finds by query: the middle of the west band,
the south and north ends of the east band, the span of the walk-cache
macros and the pin edge of the page-request queue macro. It stops when a
port of the plan is missing, when the east band cannot hold its groups
2 um apart, or when a port is left without a place.

``clk`` is at the middle of the south edge, with ``rst_n`` and ``scan_en``
2 um to either side. ``scan_in[i]`` and ``scan_out[i]`` lie in the i-th
sixteenth of the south edge, a quarter and three quarters along it, beside
the strip that chain i serves.

5. Power grid
=============

The grid is built from the straps below, with M1 and M2 rails along the
rows. Each macro gets a stack of its own, with M5 straps across its M4
supply pins and M6 and M7 straps up to the M8 mesh over it. The macro grid
keeps a 1 um halo, half that of the rows, so that core straps still reach
the rails next to each macro. M8 and M9 carry power only and are the M9
pins of the block. The share counts the straps of both nets.

=======  ========  ========  =========  =========================
Layer    Width     Pitch     Share      Use
=======  ========  ========  =========  =========================
M5       0.312 um  10.8 um   5.8 %      Core straps
M6       0.288 um  5.4 um    10.7 %     Core straps
M7       0.544 um  10.8 um   10.1 %     Core straps
M8       2.000 um  6.0 um    67 %       Power-only mesh
M9       2.000 um  6.0 um    67 %       Power-only mesh
M5       0.312 um  1.8 um    35 %       Macro straps
M6       0.288 um  2.7 um    21 %       Macro straps
M7       0.544 um  2.7 um    40 %       Macro straps
=======  ========  ========  =========  =========================

The macros alone draw 76 mW, about 2 W/mm2 on this die before any cell
power. M8 and M9 therefore take the widest strap the kit allows (2.0 um)
at the spacing that long wide wires need (1.0 um), and each 16 um bump on
its 40 um pitch lies over two or three straps of its net. The macro straps
take about a third of M5 and M7 over the macros, which leaves the north
pins room to cross the north row. Vias between M6 and M7 use a cut pitch
of 0.34 by 0.08 um, and between M8 and M9 0.114 um, because the default via
arrays break the kit's spacing rules there. Section 8 gives the drop that
this grid leaves.

6. Scan
=======

After the floorplan every DFFHQN flop is replaced by the SDFH of the same
size, with the same name and nets and its scan enable on ``scan_en``. After
the first global placement the flops are shared into 16 chains of equal
length by position: chain i takes the i-th sixteenth of the flops from the
west, runs north through the west half of its strip and back south through
the east half, from ``scan_in[i]`` to ``scan_out[i]``. The SDFH has only a
QN output, so the shifted data inverts at every flop. The current netlist
has 15,765 scan flops, 985 or 986 a chain. The constants that synthesis
tied to ``scan_out`` are removed, and ``buffer_ports`` then buffers the scan
ports with the others.

``scan_en`` reaches every scan flop and the test enable of every clock gate
(15,901 pins). Placement limits fan-out to 32, which gives it a buffer tree.

A hop from QN to SI has no logic on it, so a hop that joins flops of two
clock leaves (the clock buffer or clock gate that drives a flop's clock
net) is a hold path across the skew between them. Once the clock tree is
built and the memories are clocked from it, and before timing repair, each
chain is therefore reordered among its own flops and between its own
ports. The flops of one leaf follow each other in their stitched order, and
the leaves follow a depth-first walk of the tree from ``clk``, so that
consecutive leaves share the nearest common parent. Siblings are first
ordered by the mean stitched position of their flops and then moved
wherever that shortens the path from the chain's last flop to the next
sibling, which keeps both ends of the chain near its ports. Buffers and
inverters that placement's repair had put on the old hops are removed once
they have no load. The scan check counts the hops between clock leaves of
each chain in the final netlist.

The table compares the chains stitched by position, from run R17, with the
reordered chains alone, from ``make final`` on 4 threads at commit 27a2cd4
with release 1.0's hold repair (run R23a, runs/r23_hold.rst). The scan
wire is the sum of the Manhattan hops from port to port on the placed
positions, and the hold buffers on scan hops are the flow's class count
of section 9.

====================================  ============  ============
Figure                                Stitched      Reordered
====================================  ============  ============
Hops between clock leaves             9,624         1,646
Scan wire, estimated                  33.4 mm       65.8 mm
Hold buffers, clock tree stage        4,111         1,685
Hold buffers on scan hops, tree       2,557         88
Hold buffers, routing stage           2,178         919
Worst setup slack, SS, final          +23.4 ps      +29.7 ps
Worst hold slack, FF, final           +10.1 ps      +12.5 ps
Design area, final                    22,075 um2    21,765 um2
Signal wire, final                    752,953 um    782,379 um
====================================  ============  ============

The scan wire doubles mostly within leaves, whose flops spread over about
8 by 6 um and are visited up and back down in their stitched order. A
second order, which visited siblings in descending clock arrival so that
shift data passes from later to earlier clocked flops, saved 20 hold
buffers at the tree stage, because little skew
remains between neighbouring leaves, and needed 76.6 mm of scan wire. The
order by position is kept.

7. Placement
============

Global placement is timing driven, at a target density of 0.60, with
signals on M2 to M7 and clocks on M4 to M7. The clock is ideal until the
tree is built. After stitching and port buffering, placement runs again
from the placed cells, then ``repair_design`` and ``repair_timing -setup``
act before legalization.

The setup repair was added after reading the placed paths of the current
RTL. The worst, in the crossbar's grant loop, ran through two fan-out trees
of 30 loads with slews of 115 ps and four slow OA331 and OA332 gates, 25
levels in all. Sizing, flavour swaps and rebuffering closed it, as the
table shows for the RTL of that time. The current RTL places with a worst
setup slack of +29.4 ps and 9.7 % SLVT after the repair.

==============================  ===================  ===================
Figure (SS, placed)             Without repair       With repair
==============================  ===================  ===================
Worst setup slack               -65.1 ps             +8.8 ps
Total negative slack            -3,235 ps            0
Design area                     21,909 um2           21,871 um2
SLVT share of cells             12.0 %               10.9 %
==============================  ===================  ===================

Slack includes the 35 ps setup uncertainty and the 5 % derates, and 10 %
on the macros. Paths into and out of the macros rest on their typical-only
views, so their slack is an estimate.

8. Supply drop
==============

The static drop is estimated at TT (0.70 V) with OpenROAD's own solver,
which sign-off also uses: ``make ir`` on the placed DEF and
``make ir-final`` on the final one, whose clock tree and hold buffers draw
more. Each takes about 10 minutes, most of them in the power calculation.

The block is fed only from the chip's bump pads: 16 um square pads on a
40 um pitch over the block. The array is taken as centred on the die, with
VDD and VSS alternating in a checkerboard, which gives each rail 12 pads
wholly over the die. Each pad feeds its net at points on the M9 straps of
that net under it, one strap width apart along each strap, so that the
squares of strap width that the solver feeds cover the footprint.
``scripts/bump_sources.tcl`` writes these points to
``signoff/tbu_sources.toml`` for the sources of sign-off's power check
(``make sources``, after every change of the grid), and the estimate reads
the same file. Each rail gets 256 points.

The loads are the following. Cells draw the timer's power at TT with every
data net switching in 20 % of the cycles and the clock twice a cycle:
37.2 mW on the placed netlist, whose clock is still ideal, and 47.3 mW on
the final one. Each macro draws the estimate of the specification in place
of its own view's figure: 5 mW per fakeram_256x64, 3 mW per
fakeregfile_64x64 and 2 mW for the fakeregfile_32x46, 76 mW in all. The
platform gives M8 and M9 no resistance, so they take the extraction rules'
8.4e-3 and 8.9e-3 kohm/um (0.34 and 0.36 ohm a square). Fill and tap cells
draw nothing and are left out of the worst drop.

In the first grid each macro was joined to the core grid only through its
M5 straps (0.12 um every 3.6 um) and the core's M6 straps that cross it
every 10.8 um. The nearest M7 strap lies beside a fakeregfile_64x64, so
its 4.3 mA ran through two M6 straps of 0.288 um for 4.4 um, and the worst
drop, at metadata macro 2 in the south-west corner, reached 64 mV. Giving
each macro its own stack up to the M8 mesh removed most of that, and a
denser stack took the placed drop under the limit. What was left lay at
the die corners that are farthest from a pad of the rail (results macro 3
in the south-east corner, 58 um from the nearest VDD pad), where M8 and M9
carry the current alone, and wider M8 and M9 straps lowered it. The table
shows the worst drop of each rail on the placed layout as the grid
changed. The first three rows were taken with 8.9e-3 kohm/um on both M8
and M9.

============================================  ================  ================
Grid, placed layout                           VDD               VSS
============================================  ================  ================
First grid                                    64.4 mV, 9.2 %    57.0 mV, 8.1 %
Macro stacks of M5 to M7, joined to M8        25.6 mV, 3.7 %    22.1 mV, 3.2 %
Macro M5 0.312 um at 1.8 um, M7 at 2.7 um     19.2 mV, 2.7 %    15.4 mV, 2.2 %
M8 and M9 2.0 um at 6.0 um                    16.2 mV, 2.3 %    15.2 mV, 2.2 %
Core M5 0.312 um, M6 at 5.4 um (now)          16.1 mV, 2.3 %    14.1 mV, 2.0 %
============================================  ================  ================

On the final layout the clock tree adds 10 mW, and the worst points moved
into the rows. With the core straps of the fourth row, a memory's clock
buffer at the top of the channel between the walk-cache macros dropped
2.99 % on VSS: the top rows of a channel reached an M6 strap only through
10 um of a 0.12 um M5 strap. Twice as many M6 straps and M5 straps of
0.312 um took the final layout to the figures below, which are those of
the current grid.

============================================  ================  ================
Grid, final layout                            VDD               VSS
============================================  ================  ================
M8 and M9 2.0 um at 6.0 um                    19.7 mV, 2.8 %    20.9 mV, 3.0 %
Core M6 at 5.4 um                             18.6 mV, 2.7 %    20.3 mV, 2.9 %
Core M5 0.312 um, M6 at 5.4 um (now)          16.8 mV, 2.4 %    17.8 mV, 2.5 %
============================================  ================  ================

The limit is 3 % a rail. The worst VDD point of the final layout is the
clock buffer of metadata macro 0 in the north-west corner, and the worst
VSS point a flop of the expander's stream slots (32.8, 38.3 um). Sign-off
takes 0.40 ohm a square on M8 and M9, and read that way the placed drop
of the fourth row rose from 2.3 % to 2.6 % on VDD.

9. Clock tree
=============

One tree is built from ``clk`` at the middle of the south edge. Its wires
are estimated as M5 (``set_wire_rc -clock -layer M5``), on which it is
routed, because the platform's clock value has nearly three times the
resistance of M5. The root buffer is BUFx12f in LVT, and the tree is built
from BUFx12f, BUFx6f and BUFx4f with a skew limit of 40 ps.

The 28 clock pins of the 19 memories leave the clock net while the tree is
built, because the tree builder would give them a tree of their own,
clocked well before the registers. Afterwards each memory gets a leaf
buffer of its own, placed half a channel (7 um) from the memory's clock
pin, toward the channel. It is fed from the net one level above the leaf
buffer that serves the nearest register on the ungated tree
(``memory_clock_lead`` in ``flow/settings.tcl``), so that the memory is
clocked a little ahead of the registers that write it, and no register's
leaf net carries its pin and wire. A first version that hung the pins on those leaf
nets made the registers on them up to 50 ps late and the register skew
61 ps. The memory's buffer is a BUFx12f, because a memory's clock pins load
it with about 50 fF. A copy of the neighbouring leaf buffer, which was a
BUFx4f at the metadata macros in run R14, gave 163 ps of slew there and
clocked those macros 90 ps after the mean register at SS, so that the skew
over every sink reached 80.2 ps. At the clock pin itself, beside the
memory's own supply, the buffer of metadata macro 0 showed the block's
worst static drop, 3.10 % of VDD in run R16.

The lead pays for the memories' hold. Their views ask 50 ps of hold on
every input at every corner, against a register's clock-to-output of
about 20 ps at FF, so with the memories clocked with the registers every
write, address and enable pin needed about 40 ps of delay cells. Fed from
the net one level up, the memory pins are clocked 15.6 ps before the mean
register at SS and 5.7 ps at FF in run R23, and the hold buffers on memory
paths fell from 1,166 to 382 at the tree stage (runs R23b and R23c,
runs/r23_hold.rst). The lead costs the memory inputs setup slack at SS,
where the metadata macros' write data had the least, +72.8 ps in R17. The
skew over every sink, memories included, is 54.6 ps at SS and 35.9 ps at
FF in R23, against the limit of 80 ps.

The constraints are then read again with ``::clock_tree_built`` set, so
that port budgets count from the mean clock arrival, after the wires are
estimated. The scan chains are reordered (section 6), setup and hold are
repaired at both corners, hold to the margin of the tree stage below, and
the cells are legalized. ``flow/corners.tcl`` loads SS and FF
views, with the memories' typical views in both. The kit has a second, newer
FF view of the RVT simple cells, which sign-off does not read, so the flow
reads the older one.

Hold is repaired to a margin over the 8 ps hold uncertainty and the
derates: 7 ps at the tree stage, on placement's wire estimate, and 9 ps at
the routing stage, on the global routes. Each margin is the worst
difference between that stage's estimate and sign-off's slack, taken over
the ends that the repair sets, plus 2 ps for the change from one layout to
the next. The ends that the repair sets are those whose estimated slack
lies within 6 ps above the margin in use. The differences were measured
on the final netlist of R17 (release 1.0), each end's fast-corner hold
slack taken three ways in the flow and once in sign-off
(``scripts/hold_estimate.tcl`` and ``scripts/hold_correlation.py``, run
R23 in runs/r23_hold.rst). A positive difference means that the flow
reads more slack than sign-off.

=========================  ==================  ===============  ===============
Flow estimate, R17         Parasitics          Ends set, worst  All ends, worst
=========================  ==================  ===============  ===============
Tree stage                 Placement estimate  +4.5 ps          +13.8 ps
Routing stage              Global routes       +7.1 ps          +18.3 ps
Final stage                Extracted           +3.3 ps          +4.7 ps
=========================  ==================  ===============  ===============

The final stage repairs nothing, and its row takes the ends from 10 to
16 ps, the least slack it reads. All ends are the 13,708 ends below 30 ps
in sign-off, and the mean
difference over them is under 0.5 ps for every estimate. The largest
differences fall on long write-data wires into the results memories,
where both estimates give the wire more delay than extraction does, and
these ends had 25 ps or more in sign-off. The margins are thus 4.5 plus 2,
rounded up to 7 ps, and 7.1 plus 2, rounded up to 9 ps. The final stage
and sign-off extract with the same rules and via resistances, and their
small difference comes from the timer. On R23 the ends set by the repair
differed by at most +4.2 ps on placement and +9.1 ps on the global
routes, the latter on one results-memory write-data end with +4.4 ps in
sign-off, which is the block's worst hold slack.

The same comparison was made again on the final layouts of release 1.1
(R23) and of the 950 MHz grade (R27), each against sign-off's slack check
on the same layout (runs/r27_grade_950.rst, section 5). The ends set are
those whose estimate lies in the band of the margin in use and 6 ps above
it: 7 to 13 ps at the tree stage, 9 to 15 ps at the routing stage, and at
the final stage 4.7 to 10.7 ps on R23, which repairs nothing there, and 6
to 12 ps on the grade, which repairs to 6 ps on the extracted routes.

=====================  ========  ========  ========  ==============  ========
Stage, ends set worst  R17       R23       R27       Margin derived  In use
=====================  ========  ========  ========  ==============  ========
Tree stage             +4.5 ps   +4.2 ps   +4.7 ps   7 ps            7 ps
Routing stage          +7.1 ps   +9.1 ps   +6.2 ps   12 ps           9 ps
Final stage            +3.3 ps   +1.0 ps   +3.8 ps   6 ps            6 ps
=====================  ========  ========  ========  ==============  ========

Over the three layouts the tree and final margins stand. The routing
stage's worst, +9.1 ps on R23, falls on the results memory write-data end
that has +4.4 ps in sign-off. That end read 13.5 ps on the global routes,
above the 9 ps margin, so the repair left it, and the 9.1 ps by which the
estimate overstated it is the whole of release 1.2's thin hold at FF
(+4.6 ps). Derived over the three layouts, the routing margin would be
12 ps. The released layouts keep 9 ps, because they are frozen. The
grade keeps it too and repairs hold once more on the extracted routes to
the final margin, whose error stays within 3.8 ps on all three layouts.

Three more settings keep the repair to what the margin asks. The delay
cells HB1xp67 to HB4xp67, which the fractional-drive rule bars elsewhere,
serve the hold repair alone (``hold_cells``). Ends that meet the margin
get no padding (``repair_hold`` in the layout hook, tools/README.rst).
The table below counts the hold buffers by the class of the worst hold
path through each, as the flow writes them to ``hold_classes.rpt`` of
the tree and routing stages, for R17 and R23.

======================  ==========  ==========  ==========  ==========
Class                   R17, tree   R17, route  R23, tree   R23, route
======================  ==========  ==========  ==========  ==========
Scan hop                2,557       1,685       12          11
Memory                  1,179       170         122         52
Input port              344         130         187         30
Functional, banks       28          58          1           25
Functional, crossbar    3           132         0           19
Functional, other       0           3           0           0
Total                   4,111       2,178       322         137
======================  ==========  ==========  ==========  ==========

The input ports keep most of what is left. The specification gives every
input a minimum external delay of zero from the mean clock arrival, so
the port register's hold time, the uncertainty and its clock's place in
the tree must all be paid inside the block. Before repair 128 input ends
were below the margin at the tree stage in R23, the worst at -32.9 ps on
the walker response.

The table gives the clock at the registers, memories and clock gates left
out, each register's arrival taken midway between its early and late
arrival, as sign-off takes it, in run R23. The targets are an insertion
of at most 350 ps and a skew of at most 80 ps at every corner. At the tree
stage the register skew at SS grew from 21.6 to 32.5 ps when the memory
buffers moved up a level (runs R23b and R23c, runs/r23_hold.rst), while
the new scan order left it at 21.6 ps (run R23a).

The rise was traced with ``scripts/skew_trace.tcl``, which follows each
register's clock path up the tree, on the release's tree database and on a
copy built with ``memory_clock_lead`` at 0 (run R27, runs/r27_grade_950.rst,
section 6). The two trees have the same cells and the same arrivals above
the nets that the memory buffers join, and the earliest register stays at
248 ps. The latest rose from 269.7 to 280.5 ps. One level up, the buffers
of bank 0's two ways and of bank 3's way 0 all hang on the net of
``clkbuf_4_4__f_clk``, a BUFx12f 76 to 87 um away from them. That net's
span grew from 119 to 209 um and its load by 20 fF, 13 fF of it wire, so
its stage slowed by about 10.5 ps and its 718 registers arrived 10.6 ps
later on average. A second net, ``clkbuf_4_6_0_clk``, which took the walk
ways and the queue, made its 1,358 registers 8.1 ps later. The routed
layout keeps the same picture. The cause is the wire to memory buffers
placed at their memories, far from the branch that feeds them, rather
than their pin load.

==========================  ==========  ==========  ==========  ==========
Figure                      Tree, SS    Tree, FF    Final, SS   Final, FF
==========================  ==========  ==========  ==========  ==========
Mean arrival                261.4 ps    152.3 ps    258.7 ps    151.3 ps
Latest arrival              280.5 ps    165.1 ps    278.7 ps    163.3 ps
Register skew               32.5 ps     23.9 ps     33.8 ps     27.3 ps
==========================  ==========  ==========  ==========  ==========

The tree stage estimates wires from placement, the final stage reads the
extracted parasitics.

10. Routing
===========

Signals are routed on M2 to M7 and clock nets on M4 to M7, and M8 and M9
carry the power mesh alone. Before the first global route,
``flow/bus_layers.tcl`` applies the layer plan of the bus plan
(``doc/bus_plan.rst``, section 7): it takes placement's in-line repeaters
off the bus wires, and gives every bus net
whose pins span 20 um or more the layer pair of its bus as a range of its
own. Global routing uses 75 % of each layer's tracks. The wires are
then estimated from the routes, the constraints read again, and setup and
hold repaired inside an incremental global route, hold to the margin of
9 ps of section 9. The kit has no antenna
rules, so the antenna check finds nothing and no repair runs. Detailed
routing then runs to the end, with the count of violations of each pass in
``build/flow/route/route.log``.

11. Final views
===============

The rows are filled with plain filler cells of the three flavours. Decap
cells are left out, because placed after routing they can break the
spacing to wires. The database, the DEF and the netlist (without taps and
fill) are written before extraction, which drops the router's patches.
Parasitics are extracted with the kit's rules, which serve both corners,
and the constraints are read after them, so that port budgets count from
the mean arrival on the extracted wires, as in sign-off.

KLayout streams the DEF with the cells' GDS of the three flavours into
``build/flow/final/tbu.gds``. The memories have no layout in the kit and
stay empty (``GDS_ALLOW_EMPTY = fake.*``). ``doc/layout.png`` is drawn by
OpenROAD from the final DEF without the power mesh and with the clock tree
as the only wiring.

``make views`` collects the hand-off views of the block in
``build/views/tbu``: the GDS, the netlist and the parasitics above, an
abstract (``tbu.lef``), a timing view for each corner (``tbu_slow.lib``,
``tbu_fast.lib``), self-contained constraints for each corner
(``tbu_ss.sdc``, ``tbu_ff.sdc``) and a pin file for each edge
(``tbu_pins_west.csv`` and so on, committed under ``doc/``). Each corner
has two layout sessions of its own with only that corner's libraries
loaded, since with both corners loaded the fast view would take the slow
clock-to-output delays and hide hold misses at the parent.
``flow/views.tcl`` writes the timing view from the functional mode's
constraints without ``set_driving_cell``, because a timing model would add
the driving cell's delay to every arc from an input, which the parent's own
driver already gives. ``scripts/handoff_sdc.tcl`` reads the constraints as
sign-off does and writes them back with every port delay as a plain value
counted from the clock's arrival at the reference register, so that a
parent needs neither sign-off's helper nor ``at_mean_arrival``. Both
sessions time each gate's inputs one by one, as OpenSTA does. The
interface description, section 11, lists the views, the budgets and the
checks on them.

The block is one flat level, so there is no hierarchy across which flat
timing would be needed: sign-off times the whole block at once.

12. Results
===========

The figures below come from one run of ``make final`` from synthesis of
the patched copy (section 14), on 8 threads, at commit b675159 (run R30,
runs/r30_eco2.rst). A clean clone built the same synthesized netlist and
final DEF, byte for byte. Slack includes the 35 ps setup and 8 ps hold
uncertainty and the derates. The placed figures have an ideal clock,
those of the tree and routing stages estimated wires, and the final ones
extracted parasitics.

==========================  ==========  ==========  ==========  ==========
Figure                      Placed      Tree        Routed      Final
==========================  ==========  ==========  ==========  ==========
Worst setup slack, SS       +16.0 ps    +41.1 ps    +27.3 ps    +48.2 ps
Worst setup slack, FF                   +248.0 ps   +251.2 ps   +261.9 ps
Total negative slack        0           0           0           0
Worst hold slack, SS                    +14.2 ps    +22.3 ps    +22.4 ps
Worst hold slack, FF                    +7.2 ps     +9.0 ps     +6.0 ps
Hold buffers added                      274         111
Design area                 21,223 um2  21,608 um2  21,597 um2  21,597 um2
Utilization                 57 %        58 %        58 %        58 %
Global route overflow                               0
Router violations                                   0
Run time                                31 s        33 s        7 s
==========================  ==========  ==========  ==========  ==========

Global routing ends without overflow. Against the 75 % capacity, twelve
gcell edges are over by one track each after the repairs, each with free
tracks left. The final DEF holds 385 hold buffers, against 459 in release
1.2's layout. Setup slack reads lower on the global-route estimates of the
routing stage than with the extracted parasitics of the final stage.

The whole sign-off passes on the final layout: run R30, ``make signoff``
in a clean clone, with 7 parallel checks at each of the two levels side
by side, in 54 minutes. The table gives its figures beside release 1.2's
layout (R25, the ECO on release 1.1's layout).

==================================  ================  ================
Figure (sign-off)                   R30, 850 MHz      Release 1.2
==================================  ================  ================
Worst setup slack, SS               +57.2 ps          +35.7 ps
Worst hold slack, FF                +6.3 ps           +4.6 ps
Mean clock arrival, SS              271 ps            260 ps
Register skew, worst corner         26.2 ps           33.7 ps
Port registers from the mean        13.4 ps           13.7 ps
Clock slew, TT                      32.5 ps           34.5 ps
Router violations                   0                 0
Static drop, VDD / VSS              2.73 % / 2.14 %   2.75 % / 2.12 %
Power, TT, workload                 157.9 mW          157.6 mW
Signal wire                         780,122 um        779,589 um
==================================  ================  ================

Releases 1.0 (commit 701dafc, runs R17 and R18), 1.1 (991acd8, R23 and
R24), 1.2 (6e88f68, R25 and R26) and 1.3 (69921f6, R28 and R29) build from
their tags.

13. Checks
==========

``make ci-flow`` fails when ``check_setup`` finds an unconstrained or
unclocked path, when reading the constraints warns of a name that matches
nothing, when a macro is unfixed, turned, outside the core or overlapping
another, or when a supply pin is open or a supply net fails
``check_power_grid``.

``make check-floorplan`` holds the settings and the placed design to the
floorplan and scan targets: utilization within 1 % of 52 % at the
floorplan, aspect ratio 1.6, macros in R0 or MY on a core edge with their
pins facing a channel of 14 um or more, gaps between macros of 14 um or
blocked by halos, no cell within 2 um of a macro, every port on its edge
and the clock at the middle of the south edge, 16 complete chains holding
every scan flop, and no signal layer above M7. It holds the pins to the pin
plan: every interface on its edge in plan order with no other pin between
its ends, groups at least 1 um apart, the walker link within the span of
the walk cache, the page requests across the queue macro's pin edge, and
the translated output south of the AXI port. It first runs on three copies
of the placed DEF and must fail on each: one IOTLB way turned by 90
degrees (``tests/cases/macro_turned.sed``), ``desc_data[1]`` moved past
bit 127 (``tests/cases/pin_bit_moved.sed``), and ``pri_valid`` moved to
the east edge (``tests/cases/pin_group_moved.sed``).

14. ECOs
========

The RTL and the bench are frozen (specification, section 10). A change
after the freeze is an ECO, in a folder of its own under ``eco/``: a patch
of the RTL (``rtl.patch``), a patch of the bench and its model
(``bench.patch``), and the bench cases that it adds, one plusarg a line
(``plusargs``). Make applies the patches of each ECO and of those before
it, in order, to a copy in ``build/NAME/source``, and writes the copy's
design description with the added cases (``scripts/patched_design.py``).
The copy of the last ECO is the design that synthesis and the flow lay
out, at both grades, and that sign-off reads.

=======  ================================================  ===========================
ECO      Change                                            Specification
=======  ================================================  ===========================
eco1     The invalidate-complete record carries the        Interface, sections 2 and 4
         invalidate's ``ctx`` and ``all``; every leaf
         read is normal write-back allocating
eco2     A stream's new page request takes the place of    Interface, section 7;
         its resolved request that still waits in the      specification, section 4.8
         queue, and a request read for the port keeps
         its own generation
=======  ================================================  ===========================

Each ECO's cases must fail on the copy before it. ``make eco-bench-cases``
runs ECO 1's bench on the frozen RTL, which must fail at the cache
attribute and at the record, and on eight copies of the patched RTL that
break the record in one way each (``tests/cases/record_*.sed``). ``make
queue-cases`` runs ECO 2's two cases on the copy of ECO 1 alone, where
they must fail.

ECO 1 was first made on release 1.1's routed layout, by gate-level edits
(``eco/eco1/edits.tcl``) that a stage of its own runs (``flow/eco.tcl``),
and that layout is release 1.2's. No layout of this release needs them, so
make does not run them; they run with ``make eco`` at commit 69921f6 (tag
``release-1.3``), where section 14 of this document describes the stage.

15. Speed grade of 950 MHz
==========================

The 950 MHz grade lays out the patched copy (section 14) at 1.052 ns at
SS, in the 850 MHz layout's outline with the same pins and pin order. The
grade is closed by synthesis and layout alone. Its settings are
``flow/grade_950.tcl``, which ``flow/settings.tcl`` sources last when
``GRADE=950``: the period (``TBU_PERIOD_PS``, which the constraints read,
1176 ps by default), the build folder ``build/g950`` and the repairs. The
stage scripts are shared, and every setting that the grade changes has
the 850 MHz value as its default, so ``make final`` does not depend on the
grade's file. ``make grade`` synthesizes the patched copy at the grade's
period and runs the flow to the stream; ``make grade-views``,
``grade-checks``, ``grade-ir`` and ``grade-classes`` give its views, the
project's checks, the drop analysis and the setup ends by class.

15.1 Plan from the 850 MHz layout
---------------------------------

The plan was written from release 1.2's final layout timed at 1.052 ns,
before the grade's first layout was read: ``scripts/slack_classes.tcl``
on ``build/eco1/final`` with the slow corner alone and the functional
mode, as sign-off times it. 2,667 endpoints fall below zero, in 11
classes of start and end unit:

==========================  ====  ========  ================================
Class (start to end)        Ends  Worst     Worst path
==========================  ====  ========  ================================
Miss table, verdict         270   -95.3 ps  ``u_verdict.verdict[2]`` to
to entry state                              ``g_entry[5].state[0]``
Miss bus, crossbar to       709   -91.0 ps  ``g_pipe[3].completion[107]``
miss table                                  to ``g_entry[15].state[2]``
Expander to metadata        275   -89.1 ps  ``stage_progress[29]`` to
memories                                    ``g_meta[2]`` write data
Tracker                     639   -87.4 ps  ``g_stream[9].g_slot[10]``
                                            state to ``writeback_index_q``
Crossbar queues             215   -84.1 ps  ``g_queue[2]`` order to
                                            ``g_pipe[1].lookup_entry``
Port to ingress             1     -72.1 ps  ``desc_data[122]`` to
                                            ``desc_ready``
Lookup, expander to         112   -66.8 ps  ``lane_req[36]`` to
crossbar                                    ``g_pipe[2].lookup_entry``
Ingress to tracker          354   -58.2 ps  ``resolve[39]`` to slot state
Descriptor bus, ingress     40    -54.4 ps  ``port_stream[3]`` to
to expander                                 ``stage_desc[25]``
Miss table to tracker       27    -25.3 ps  entry state to slot index
Port to page requests       25    -15.7 ps  ``pri_ready`` to ``pri_data``
==========================  ====  ========  ================================

Read path by path, the late classes share three causes:

* Slow flavours and weak gates. The worst paths run through 20 to 24
  gates, almost all RVT and LVT of drive 1 (AO32, AO221, AND5, OR3), each
  40 to 70 ps at SS. Synthesis had mapped for 1.176 ns, and the repairs
  stopped at +28.7 ps (final stage), with 2.6 % of the cells SLVT. Fix:
  synthesis at 1.052 ns, so that the logic is mapped and restructured for
  the grade, and the setup repairs of every stage aiming at 1.052 ns with
  the layout tool's higher effort. An SLVT cell is about a quarter faster
  than its RVT twin at SS; the sign-off limit allows 32 % of the cells.
  Expected: the 124 ps on the logic classes, using up to about 20 % SLVT.
* Late capture clocks in the miss table. Both of its worst paths are
  clocked 38 to 43 ps earlier at the entry registers than at their start
  (232.6 and 235.2 ps against 270.6 and 278.7 ps), in a tree whose
  register skew is 33.6 ps. Fix, if the first layout keeps it: skew spent
  on purpose on late capture registers, within the tree's limits
  (insertion at most 350 ps, skew at most 80 ps), stated with the result.
  Expected: up to 30 ps on the miss table and the miss bus.
* Heavy launch registers. The miss bus starts at crossbar completion
  registers with 17 loads and 115 ps of slew (171 ps from clock to QN),
  and the verdict registers drive 14 loads. Fix: sizing and buffering of
  those fan-outs in the repairs, and repair on the extracted routes after
  detailed routing, which the 850 MHz flow does not run (its final stage
  only measures). Expected: 30 to 50 ps on the bus classes.

The port paths keep their budgets in ps (530 ps outside for the
descriptor stream), so ``desc_data[122]`` to ``desc_ready`` has 124 ps
less inside the block; it is one path of a few gates, which the same
flavour and sizing fixes reach. ``pri_ready`` to ``pri_data`` misses by
15.7 ps and goes the same way.

Limits that the plan keeps: SLVT at most 32 % of the cells, counted by
``make vt-check`` on each layout; insertion at most 350 ps and skew at most
80 ps, any skew on purpose stated; hold buffers at most 3,100. Power at
950 MHz: the cells' dynamic part grows with the clock (about 15 mW of
release 1.2's 157.6 mW at TT is cells), and leakage with the SLVT share,
which the grade's records give beside release 1.2's. The drop reads
2.75 % on VDD at 850 MHz, at the clock buffer of metadata memory 0, and
grows about in proportion to the current: with the memory estimates
scaled by 950/850 (5.59, 3.35 and 2.24 mW) it lies near 3 %. The grid is
therefore planned from the grade's own drop map (``make grade-ir``,
which runs the drop analysis with the estimates as given and scaled),
where it is worst, not by widening every strap.

15.2 Layout
-----------

The grade's settings carry the first and second fix of the plan:
synthesis at 1.052 ns, setup repair at the grade's period in every stage
at the layout tool's high effort, and after detailed routing a repair on
the extracted routes (``routed_repair_rounds``), with hold to the final
stage's margin of 6 ps. The third cause of the plan was a misreading. The
gap between the launch and capture clocks on the miss table's worst paths
is mostly the 5 % derates on the two clock paths, and the miss table's
registers are clocked at the block's mean, so no skew is spent on purpose.
The first layout with these settings met the period (run R27), and so
does the layout of the patched copy of ECO 2 (run R30,
runs/r30_eco2.rst). The picture shows the final layout of R30.

.. image:: layout_950.png
   :alt: Final layout of the 950 MHz grade

The table gives the grade's sign-off figures beside those of the 850 MHz
layout, both from R30. The clock figures come from ``make grade-checks``
and ``make own-checks``, the drop with scaled estimates from ``make
grade-ir``.

==================================  ================  ================
Figure                              950 MHz grade     850 MHz
==================================  ================  ================
Period at SS                        1.052 ns          1.176 ns
Worst setup slack, SS               +42.3 ps          +57.2 ps
Worst hold slack, FF / TT / SS      +5.3 / +11.5 /    +6.3 / +16.4 /
                                    +15.9 ps          +25.5 ps
Insertion, latest sink, SS          267.7 ps          284.3 ps
Skew over every sink, SS            41.6 ps           39.8 ps
Register skew, SS (sign-off)        31.6 ps           26.2 ps
Hold buffers                        377               385
SLVT share of cells                 9.3 %             4.9 %
Standard-cell area                  12,568 um2        12,522 um2
Signal wire                         744,949 um        780,122 um
Power, TT, workload                 167.3 mW          157.9 mW
Standard-cell leakage, TT           163.7 uW          100.2 uW
Drop, VDD / VSS, sign-off           2.96 / 2.32 %     2.73 / 2.14 %
Drop, VDD / VSS, scaled estimates   2.92 / 2.28 %
==================================  ================  ================

The drop with scaled estimates is the flow's own analysis, which reads
2.84 and 2.21 % with the estimates as given, so scaling adds 0.08 and
0.07 points. The worst VDD point lies at the clock buffer of metadata
memory 0 in both grades, and every rail stays under 3 % with the
released grid, so the grid is unchanged. The grade's VDD drop in sign-off
leaves 0.04 points below the limit.
