=======================================================
R15: layout with the second tracker change
=======================================================

Commit 1743341 changed the tracker's reissue offer a second time
(runs/r13_bounds.rst, section 8), so the block was synthesized and laid
out again with 8 threads. The first build (R15a) kept the flow of R14.
The second (R15) takes every in-line placement repeater off the bus wires
before global routing (commit c25fe8f). It is the layout that the whole
sign-off R16 judged.

1. First build: the miss bus off its plan
=========================================

R15a met timing, and every check but one passed. ``make bus-check`` failed
on the miss bus, which kept 33 in-line repeaters against a plan of none
within 10:

.. code-block:: text

   FAIL  Miss: 33 repeaters along the haul, plan 0 within 10

Of the 33, 24 were ``rebuffer`` cells and 8 ``fanout`` cells from the
repairs before routing, and one came from synthesis. The flow took
placement's in-line repeaters off the bus wires only where their paths
had 300 ps of setup slack or more, and the miss bus has less, so they
stayed. Making the bus nets untouchable for the setup repair on global
routes changed nothing, because that repair found no violation to work on.

The flow now takes every in-line placement repeater off the bus wires,
194 cells on this layout, and leaves the buffering of the pairs to the
repairs on global routes. A trial with 6 threads gave the same figures
as the build with 8 below.

2. Figures
==========

The table gives the flow's own reports, ``make clock-check`` and
``make bus-check``, at SS unless marked.

=============================================  ==========  ==========  ==========
Figure                                         R14         R15a        R15
=============================================  ==========  ==========  ==========
Synthesized cells                              73,772      73,775      73,775
Setup slack after routing                      +18.1 ps    +16.0 ps    +16.5 ps
Setup slack, final                             +26.0 ps    +34.9 ps    +30.6 ps
Hold slack, final, SS                          +30.3 ps    +22.7 ps    +24.4 ps
Hold slack, final, FF                          +9.5 ps     +9.7 ps     +10.5 ps
Hold buffers, clock tree stage                 3,642       4,181       4,181
Hold buffers, routing stage                    1,991       2,251       2,202
Global-route edges over the adjusted capacity  10 and 9    1 and 0     2 and 1
Router violations                              0           0           0
Signal wire length, final                      731,407 um  749,909 um  749,314 um
Standard-cell area                             21,987 um2  22,044 um2  22,044 um2
Clock insertion, every sink, SS                283.8 ps    280.0 ps    277.8 ps
Clock skew, every sink, SS                     43.1 ps     37.3 ps     35.9 ps
Clock skew, every sink, FF                     28.0 ps     30.8 ps     26.9 ps
In-line repeaters, miss bus                    10          33          6
Miss bus slack                                 +36.3 ps    +38.1 ps    +35.5 ps
Descriptor bus slack                           +58.8 ps    +71.3 ps    +58.8 ps
=============================================  ==========  ==========  ==========

The worst setup path of R15 runs into the miss verdict registers
(``u_miss.u_verdict.verdict[28]``, +30.9 ps in the hand-off session).
The SLVT share is 5.5 % of 88,749 cells, and the utilization at the
floorplan 52.04 %. The pin files are byte for byte those of R12 to R14,
since the pin plan fixes every position.
