==================================
R01: first synthesis of the block
==================================

The whole RTL was synthesized at SS (LVT, RVT and SLVT Liberty, macros by
their typical views) with registers and clock gates kept, to size the
outline and set ``LANES``.

The first netlist came from an RTL in which the miss unit and the expander
were still being edited. It gave 84,280 cells and 20,634 um2 including the
macros, and synthesis's layout estimate missed the clock by 154 ps on the
path from the crossbar's completion register to a clock-gate enable in the
miss unit. With the finished units the same script gives the figures below.

=======================  ==============  ==============
Figure                   First RTL       Current RTL
=======================  ==============  ==============
Cells                    84,280          73,437
Registers                16,909          15,749
Area with macros         20,634 um2      19,235 um2
Estimated worst slack    -154 ps         +3 ps
=======================  ==============  ==============

The count is about 1.5 times the plan's estimate of 50,000. The tracker's
256 entry states with their miss indices, the miss unit's merge compares and
outcome reads, and the expander's 32 descriptor slots carry most of it
(specification, section 8). ``LANES`` stays at 4, the only value the tracker
supports, and the planned size in the specification is corrected instead.
The locked ceiling of 100,000 cells and sign-off's bar of 1.5 times that
for the synthesized netlist are both met.
