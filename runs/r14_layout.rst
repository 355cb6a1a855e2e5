=======================================================
R14: layout with the bus plan and the retry round robin
=======================================================

Three changes came together after R12. The reissue round robin of the
tracker follows the miss table's accepts (commit c23df32,
runs/r13_bounds.rst), the bus nets get the layer pairs of the bus plan and
lose placement's in-line repeaters before global routing
(``flow/bus_layers.tcl``, doc/bus_plan.rst), and the memories' clock
buffers were changed after the first build. Each layout was built from
synthesis through the GDS with 8 threads.

1. First build: memory clock pins late
======================================

The first build, at commit c80080c with the bus plan merged (R14a), met
timing, but ``make clock-check`` failed at SS. The memory clock pins
arrived from 272.2 to 319.9 ps against 239.7 to 265.4 ps at the
registers, so the skew over every sink was 80.2 ps, over the 80 ps limit.

.. code-block:: text

   SS    memory pins           28   272.2 ps   302.2 ps   319.9 ps    47.7 ps
   SS    every sink         15793   239.7 ps   253.8 ps   319.9 ps    80.2 ps
   FAIL  SS skew 80.2 ps, limit 80 ps

The clock path of the metadata macro 0 showed the cause. Each memory's own
leaf buffer was a copy of the leaf buffer nearest to it, here a BUFx4f,
and a memory's two clock pins load it with 50.6 fF:

.. code-block:: text

     5   11.3   40.0   38.5  243.5 ^ clkbuf_7_0__f_clk/Y (BUFx4f_ASAP7_75t_L)
     2   50.6  163.3   92.3  335.8 ^ clkbuf_memory_u_expander_g_meta_0__u_meta_u_macro/Y (BUFx4f_ASAP7_75t_L)
               123.4    8.3  344.1 ^ u_expander.g_meta[0].u_meta.u_macro/rclk (fakeregfile_64x64)

Commit e8abb57 gives every memory a BUFx12f, the tree's strongest buffer,
in the same place. The skew over every sink fell to 43.1 ps at SS and
28.0 ps at FF (R14).

2. Figures
==========

The table gives the flow's own reports and ``make clock-check``, at SS
unless marked. R12 is the pin-plan layout before these changes.

=============================================  ==========  ==========  ==========
Figure                                         R12         R14a        R14
=============================================  ==========  ==========  ==========
Synthesized cells                              73,205      73,772      73,772
Setup slack after routing                      +22.4 ps    +32.1 ps    +18.1 ps
Setup slack, final                             +32.8 ps    +47.4 ps    +26.0 ps
Hold slack, final, SS                          +21.3 ps    +30.2 ps    +30.3 ps
Hold slack, final, FF                          +9.3 ps     +8.5 ps     +9.5 ps
Hold buffers, clock tree stage                 3,419       not kept    3,642
Hold buffers, routing stage                    1,972       not kept    1,991
Global-route edges over the adjusted capacity  9 and 10    8 and 12    10 and 9
Router violations                              0           0           0
Signal wire length, final                      715,353 um  738,511 um  731,407 um
Standard-cell area                             21,990 um2  22,113 um2  21,987 um2
Clock insertion, every sink, SS                not run     319.9 ps    283.8 ps
Clock skew, every sink, SS                     not run     80.2 ps     43.1 ps
Clock skew, every sink, FF                     not run     not kept    28.0 ps
=============================================  ==========  ==========  ==========

The two figures of the global route are before and after the repairs on
global routes, and every edge over the adjusted capacity has free tracks.
The RTL change added 16 registers (four 4-bit round-robin bases). The
other 551 synthesized cells came with the new netlist; they were not
traced further.

The memories now capture 50 ps earlier, so paths into them lost that much
and paths out of them gained it. The worst setup path of R14 lies inside
the expander (``stage_desc[21]`` to ``lane_req[294]``, +26.0 ps in the
flow, +26.1 ps in the hand-off session) and touches no memory. Every bus
holds its plan (doc/bus_plan.rst, section 8), and the hand-off checks pass
(interface description, section 11).

3. Not checked here
===================

A whole sign-off from a clean checkout of commit e8abb57 was started on
this layout and stopped after about 30 minutes, with 18 checks passed
and none failed (among them slack, gatesim, equiv, lvs and electrical),
when the
second tracker change (runs/r13_bounds.rst, section 8) made a new layout
necessary (R15). The R14a hold buffer counts and its FF skew were not
kept, because the next build overwrote its logs.
