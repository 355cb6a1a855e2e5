=================================
R12: layout with the pin plan
=================================

Until commit 7d8aed3 the pin placer ordered every signal pin by wire
length inside a region of each edge. On the west edge ``desc_data[121]``
was the first pin from the south and ``desc_data[0]`` the 108th, and
another netlist of the same ports would have given another order, so
neither neighbour could fix its own pins against the block.

Commit 97a4f66 places every pin from the pin plan of the specification
(section 9.1). Each interface is one group in port and bit order, three
tracks apart, anchored by query on the unit that it faces. The layout
was then built again through the GDS with 8 threads, and the same flow
at 7d8aed3 was rebuilt beside it with 8 threads for the comparison. Both
start from the same synthesized netlist.

1. Figures
==========

The table below gives the flow's own reports (route and final stages)
and the bus check on the final database, all at SS unless marked.

=============================================  ==========  ========================
Figure                                         7d8aed3     97a4f66
=============================================  ==========  ========================
Setup slack after routing                      +39.5 ps    +22.4 ps
Setup slack, final                             +58.5 ps    +32.8 ps
Hold slack, final, SS                          +32.9 ps    +21.3 ps
Hold slack, final, FF                          +11.1 ps    +9.3 ps
Hold buffers, clock tree stage                 3,329       3,419
Hold buffers, routing stage                    1,887       1,972
Global-route edges over the adjusted capacity  0           9, each with free tracks
Router violations                              0           0
Signal wire length, final                      717,699 um  715,353 um
Standard-cell area                             21,969 um2  21,990 um2
Lookup bus slack                               +603.2 ps   +656.7 ps
Result bus slack                               +483.6 ps   +524.3 ps
Completion bus slack                           +169.5 ps   +107.9 ps
Miss bus slack                                 +83.4 ps    +42.8 ps
Fill bus slack                                 +244.9 ps   +312.6 ps
Release bus slack                              +238.4 ps   +293.7 ps
Descriptor bus slack                           +103.6 ps   +73.7 ps
=============================================  ==========  ========================

The release bus lost 1,357 um of wire (7,286 to 5,929 um) and its longest
net fell from 47.4 to 27.5 um, because its 288 data pins now stand in one
run at the south end of the east band, next to the tracker. The worst
paths moved into the miss table (entry state to entry state, and to the
verdict registers). They do not cross a pin, so the loss of 25.7 ps of
final setup slack is the placer's answer to the new pull of the AXI and
walker groups on the miss unit, not a wire from a pin.

The nine gcells over the adjusted capacity lie in the channels between
the results macros at the south-east corner (203 to 223 um east, 1 to
19 um north), not at the pins, and each has free tracks left.

2. What followed
================

Timing is still met at the final stage at both corners, so the plan
stays as it is. The bus plan of doc/bus_plan.rst was derived again from
this floorplan, and its layer plan changes the next layout. The bus
check failed here only on the slack rows, because the plan then held
the slacks of the old layout (Descriptor +73.7 against +103.6 ps).
