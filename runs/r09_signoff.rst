=============================
R09: first whole sign-off run
=============================

The whole sign-off ran on the final layout of commit a14b64d (the layout of
R07), with 8 cores, in 4,098 s. It gave SIGNOFF FAIL with one failed check,
``structure``, and 27 passed.

1. Cause and fix
================

The final netlist has 20 constant outputs and 86 unread inputs, and none
was listed. They are the fixed attributes of the single-beat leaf fetch
(``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arcache``,
``axi_arprot``), bits 121 to 103 of ``desc_data``, which no packet type
uses, the ignored bits of each 64-bit leaf in ``axi_rdata``, and
``axi_rlast``. The interface description states each of them. The
configuration now lists the three groups with their reasons, and a
structure-only run then passed 7 of 7 items.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 127 s
           fail constant_output: 20 constant outputs not listed under [[allow]] ...
           fail unread_input: 86 unread inputs not listed under [[allow]] ...
   PASS  structure    7 of 7 items passed, 88 s
           note: constant outputs that are listed: 20
           note: unread inputs that are listed: 86

2. Figures
==========

The run's figures are given below. Slack includes the 35 ps setup and 8 ps
hold uncertainty and the 5 % derates.

==================================  =========================================
Figure                              Value
==================================  =========================================
Setup slack, func, SS / TT / FF     +64.8 / +219.8 / +296.6 ps
Hold slack, func, SS / TT / FF      +32.5 / +20.6 / +10.4 ps
Setup slack, shift, SS              +6,418.8 ps
Hold slack, shift, SS / TT / FF     +32.5 / +20.6 / +10.4 ps
Mean clock arrival, SS / TT / FF    260.9 / 191.2 / 152.1 ps
Register skew                       21.8 ps
Port registers from the mean        9.8 ps (limit 58.8 ps)
Clock slew, TT                      31.2 ps (limit 60 ps)
Static drop, VDD / VSS              2.53 % / 2.14 % (limit 3 %)
Power, TT, workload run             157.6 mW, of which macros 142.6 mW
Cells (sign-off count)              73,205, of which 15,749 registers
Die                                 246.726 x 155.250 um, 38,304 um2
Utilization, placed cells           58.7 %
Wire length                         716,715 um, 989,568 vias
Router violations, opens, shorts    0, 0, 0
DRC                                 0 violations judged
LVS                                 pass (metal and vias traced to pins)
Gate simulation                     24 of 24 (12 runs, synthesized and final)
Hit latency, final netlist          9 cycles, all four starts
Workload, final netlist             3,977 translations per 1,000 cycles
Coverage                            99.4 % of lines, 99.1 % of branches
Mutants                             27 of 30, 18 of 20
==================================  =========================================

Synthesis of the frozen RTL reports 73,224 cells, which are the 73,205
standard cells that sign-off counts and the 19 memories.

3. What was not judged
======================

* DRC ran the deck on 80 of the die's 400 windows, and 105,067 markers in
  13 rules that stock blocks also break were not judged.
* The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The memories are black boxes
  taken as their LEF pins, in DRC and LVS alike.
* The kit has no antenna rules.
* Paths through the memories rest on typical-only views and are
  estimates, as are power and drop, which take the memories' power from
  the configured estimates. Activity comes from a run without cell
  delays, so glitch power is left out.
* The crossing search did not look at the shift mode, which only shifts
  the chains.
