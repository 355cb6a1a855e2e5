===========================
R02: first placement
===========================

The floorplan of the specification was built from the current synthesis
(die 246.7 x 155.3 um, 51.9% utilization) and placed with scan flops, clock
gates, 35 ps uncertainty and 5% derates, clocks ideal.

The first placed run missed setup by 65 ps. Its worst path ran through the
crossbar's grant loop, from the lane queue order registers to the granted
entry, through two fan-out trees of 30 loads with 115 ps slews and four
slow OA331 and OA332 gates, 25 levels in all. A setup repair after the
placement (sizing, flavour swaps, rebuffering) was added to the place
stage.

==========================  ================  ================  ================
Figure (SS, placed)         Without repair    With repair       Current RTL
==========================  ================  ================  ================
Worst setup slack           -65.1 ps          +8.8 ps           +29.4 ps
Total negative slack        -3,235 ps         0                 0
Design area                 21,909 um2        21,871 um2        21,222 um2
SLVT share of cells         12.0%             10.9%             9.7%
Utilization                                                     57%
==========================  ================  ================  ================

The expander's edge-2 datapath, which review finding R9 feared, is now the
worst path: from the staged descriptor through the adds and the page split
to the metadata macro's write data, with +29.4 ps of slack. Global routing
of the placed design had no overflow.

Hold is not repaired yet; it belongs to the clock-tree stage.
