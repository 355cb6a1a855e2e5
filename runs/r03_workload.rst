===========================================
R03: sustained workload below the target
===========================================

The first block bench run of ``test=workload`` gave 1,988 translations per
1,000 cycles against the required 3,000.

The per-cycle averages over the measured window (expander picks 0.95, lane
requests 2.44, lookups 2.06, completions 2.45, releases 2.27) first pointed
at the crossbar's grant. A cycle-level model of the expander, the lane
queues with the two-oldest grant, the bank pipeline and the tracker's
in-order release reproduced the figure (1,946) and showed that the window
held two phases.

=========================  =======  ==================  ======================
Part of the window         Cycles   Translations/cycle  Miss-table entries busy
=========================  =======  ==================  ======================
Cycles 5,396 to 7,610      2,214    0.86                13.5 of 16
Cycles 7,610 to 9,517      1,907    3.94                0
=========================  =======  ==================  ======================

The bench kept two descriptors outstanding a stream, so the first measured
descriptors were accepted while the second half of the warm-up pass was
still missing. The window therefore measured the miss path, which the
workload excludes: it is the hit-only workload over a warm IOTLB. The
interface description now states that the warm-up pass drains before the
measurement starts. On the RTL as it was, a bench that drains the warm-up
pass first measured 3,534 translations per 1,000 cycles, close to the 3,550
that the window allows at four a cycle.

The model also ran the same lanes on uniformly random banks, where the
two-oldest grant with four-entry queues gives 2.86 translations a cycle in
steady state, below the 3.01 of the plan review's model. This is listed as
a known weakness: it does not bind the fixed workload, and a grant over
all four entries of a lane would lengthen the single-cycle grant loop.
