..
   ===========================================================================
   flow.rst: floorplan, power grid, scan and placement of tbu
   ===========================================================================

=========================
Lusk-TBU physical flow
=========================

1. Design
=========

The ``tbu`` block is laid out flat from one synthesized netlist, in five
stages that each save a database and a DEF under ``build/flow``: floorplan,
scan flop swap, taps, power grid and placement. Placement includes the
stitching of the scan chains, buffering of ports and high fan-out nets, a
setup repair and legalization. The scripts are in ``flow/``, with every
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

``clk`` is at the middle of the south edge. ``scan_in[i]`` and
``scan_out[i]`` lie in the i-th sixteenth of the south edge, a quarter and
three quarters along it, beside the strip that chain i serves.

5. Power grid
=============

The grid is built from the straps below, with M1 and M2 rails along the
rows. Each macro gets its own M5 straps across its M4 supply pins, joined to
the core's M6 straps; the macro grid keeps a 1 um halo, half that of the
rows, so that core straps still reach the rails next to each macro. M8 and
M9 carry power only and are the M9 pins of the block.

=======  ========  ========  =========  =========================
Layer    Width     Pitch     Share      Use
=======  ========  ========  =========  =========================
M5       0.120 um  10.8 um   2.2 %      Core straps
M6       0.288 um  10.8 um   5.3 %      Core straps
M7       0.544 um  10.8 um   10.1 %     Core straps
M8       1.600 um  5.2 um    62 %       Power-only mesh
M9       1.600 um  5.2 um    62 %       Power-only mesh
M5       0.120 um  3.6 um               Macro straps
=======  ========  ========  =========  =========================

The macros alone draw 76 mW, about 2 W/mm2 on this die before any cell
power. The M8 and M9 mesh is therefore as dense as the wide-wire spacing of
1.0 um allows at 1.6 um width, so that each 16 um bump on its 40 um pitch
sits over three straps of each net. Vias between M6 and M7 use a cut pitch
of 0.34 by 0.08 um, and between M8 and M9 0.114 um, because the default via
arrays break the kit's spacing rules there. The static drop is measured by
sign-off at the first placement with this grid; it has not been run yet.

6. Scan
=======

After the floorplan every DFFHQN flop is replaced by the SDFH of the same
size, with the same name and nets and its scan enable on ``scan_en``. After
the first global placement the flops are shared into 16 chains of equal
length by position: chain i takes the i-th sixteenth of the flops from the
west, runs north through the west half of its strip and back south through
the east half, from ``scan_in[i]`` to ``scan_out[i]``. The SDFH has only a
QN output, so the shifted data inverts at every flop. The current netlist
has 15,749 scan flops, 984 or 985 a chain. The constants that synthesis
tied to ``scan_out`` are removed, and ``buffer_ports`` then buffers the scan
ports with the others.

``scan_en`` reaches every scan flop and the test enable of every clock gate
(15,901 pins). Placement limits fan-out to 32, which gives it a buffer tree.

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

8. Checks
=========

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
every scan flop, and no signal layer above M7. It first runs on a copy of
the placed DEF with one IOTLB way turned by 90 degrees
(``tests/cases/macro_turned.sed``) and must fail there.
