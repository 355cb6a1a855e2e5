..
   ===========================================================================
   bus_plan.rst: long buses of tbu and their routed figures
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
registers, macros or ports of the next unit within one cycle. No bus has a
station, so the tenth cycle that the hit latency allows is still free.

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

2. Routed figures
=================

The figures are measured on the final database with its extracted
parasitics. They are defined as follows.

* Width is the number of source register bits that reach the destination.
* Stations are the registers that a path crosses between the source and
  the destination.
* The wires of a bus run from its source registers through buffers and
  inverters to the first gate, register or port. Logic in the destination
  and its own fan-out trees are not part of the bus.
* Layers are the routing layers that carry a wire segment of the bus.
  Vias down to M1 pins are not counted.
* Repeaters are the buffers and inverters on these wires. They include the
  inverter behind most source flops, because the scan flops have an
  inverted output only.
* Slack is the worst setup slack at SS of any path from the source
  registers to the destination, with the uncertainty and derates of the
  constraints.

The table below gives the figures of the current layout.

===========  =====  ========  =======================  =========  ===========
Bus          Width  Stations  Layers                   Repeaters  Slack at SS
===========  =====  ========  =======================  =========  ===========
Lookup       156    0         M2 M3 M4 M5 M6 M7        176        +603.2 ps
Result       124    0         M2 M3 M4 M5 M6 M7        186        +483.6 ps
Completion   264    0         M2 M3 M4 M5 M6 M7        622        +169.5 ps
Miss         192    0         M2 M3 M4 M5 M6 M7        616        +83.4 ps
Fill         276    0         M2 M3 M4 M5 M6 M7        328        +244.9 ps
Release      292    0         M2 M3 M4 M5 M6 M7        584        +238.4 ps
Descriptor   254    0         M2 M3 M4 M5 M6 M7        253        +103.6 ps
===========  =====  ========  =======================  =========  ===========

The worst lookup path ends at the address pin of a way macro, whose view
is typical only, so that slack is an estimate. The release slack is taken
against the output budget of the translated output. Every bus stays within
M2 to M7, as the specification requires of signals.

3. Check
========

``make bus-check`` reads the final database, finds each bus again from the
names of its source registers and destination, and measures its row. It
fails when any of the following holds:

* the width or the number of stations differs from the table;
* a bus uses a layer that its row does not list;
* the repeater count differs from the table by more than 10 %, or by more
  than two cells where that is more;
* the slack is worse than the table gives, or negative;
* a bus has no row, or a row names no bus.

The check prints its measurement as a table of the form above, from which
this one is rewritten after each layout change. Before it reads this plan
it must fail on a copy in which the first digit of the lookup width is
changed (``tests/cases/bus_plan_width.sed``).
