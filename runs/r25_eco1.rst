==================================
R25: ECO 1 and release 1.2
==================================

ECO 1 changes two things at the block's ports. The invalidate-complete
record now carries the ``ctx`` and ``all`` of the invalidate that it
completes in ``pa`` bits 7:0 and 8, and every leaf read now has
``axi_arcache`` = 4'b1111 (interface specification, sections 2 and 4). It
was made as an ECO on release 1.1's routed layout, which ``make final``
rebuilds unchanged, and is signed off as its own level ``tbu_eco1``
(``signoff/tbu_eco1.toml``). The stage is described in the physical flow,
section 14.

1. RTL and bench
================

The descriptor port register holds the invalidate from its acceptance
until its record has been transferred, because ``desc_ready`` stays low
through the whole sequence. ``eco/eco1/rtl.patch`` therefore takes the
record's two fields from that register's bits 8:0 (``inval_target``, from
the ingress through the tracker to the release stage) and adds an
assertion that the register still holds an invalidate and takes no packet
while the record is asked for. The cache attribute is a constant. No
register is added.

``eco/eco1/bench.patch`` was written from the interface change, not from
the RTL. The model keeps the ctx and all of every accepted invalidate and
checks each record against the oldest one, and checks arcache 15 on every
read. The invalidate test checks both records by field, gives the
all-contexts invalidate ctx 0x5A, and adds three invalidates sent back to
back (ctx 0xC3, all with ctx 0x3C, ctx 0xA5), so that a dropped, swapped
or stale field fails.

The patched bench fails on the frozen RTL. ``make eco-bench-cases`` runs
it twice in the simulator:

.. code-block:: text

   frozen RTL, walk:
   BENCH FAIL: cycle 4194: axi_ar: expected len 0 size 4 burst 1 cache 15 prot 1 and a
     16-byte address, seen len 0 size 4 burst 1 cache 2 prot 1 addr 0x8027d4b000
   frozen RTL with only the cache attribute patched, invalidate:
   BENCH FAIL: cycle 6074: out lane 0: invalidate-complete record, expected pa
     0x0000000007 (ctx 0x07 all 0) and every other field zero, seen pa 0x0000000000 ...

Eight copies of the patched RTL with the record broken (ctx dropped when
all is 1, all dropped, all swapped with ctx bit 7, ctx taken from the live
port, the first or the previous invalidate's ctx kept, a length or pa bit
9 set in the record) each failed the invalidate test. These copies were
run by hand and are not kept as cases.

2. Edits
========

``eco/eco1/edits.tcl`` finds every object by query and checks what it
assumes: that bit 1 of the cache attribute is driven from a tie-high cell,
and that each of lane 0's ``pa[i]`` nets at the release stage feeds
exactly the skid register and the output register's select. Each bit
becomes old | (record & target): the old value is zero while the record is
read, so an AO21 inserted after the net's driver gives the patched RTL's
function. The flops have only QN, so the record flag and the nine target
bits each get an inverter.

=============================  =====  =============================================
Edit                           Cells  Placed
=============================  =====  =============================================
Cache attribute, bits 0, 2, 3  0      Port buffers moved to the tie-high net
Record flag inverter           1      Beside ``read_record_q``, 229.1, 36.2 um
Target inverters, bits 0 to 8  9      Beside ``port_body[i]``, 100 to 111, 67 to 76 um
AO21 after lane 0 ``pa[i]``    9      Beside the release stage, 227 to 230, 10 to 14 um
Slew buffers on the targets    9      Along the 190 um from the ingress to the release
Total                          28
=============================  =====  =============================================

Repair sized the nine target inverters to SLVT and added the nine buffers;
no start cell was moved, resized or removed. The stage touched 49 nets: the
nine body QN nets, the record flag's QN net, nine lane nets and their nine
new driver nets, the nine target nets and nine buffered nets, the
constant-0 and constant-1 nets, and the record net. Sign-off's frozen check
counts 63 nets rerouted, which includes neighbours that the detailed
router moved aside.

The paths through the new cells have, in the stage's own timing on
extracted parasitics, +495.5 ps of setup slack at SS and +79.2 ps of hold
slack at FF (+195.2 ps at SS). Their worst setup path runs from
``read_record_q`` through the existing read-stage logic and the new AO21
to ``out_lane_q[7]``. Hold is above the 6 ps margin, so no hold cell was
added. On 8 threads the stage takes 44 s; the synthesis of the patched
copy takes 30 s and the stream 40 s.

3. Failures on the way
======================

Five faults were found and fixed before the runs below.

* The first run stopped with ODB-0370: ``set_dont_touch`` on every start
  cell also stops the edits' pin moves. It is now set after the edits.
* The database keeps registers' names with escaped brackets, so a lookup
  by RTL name found nothing until the escapes were removed from the keys.
* ``set_dont_touch`` on every net took in VDD and VSS, and
  ``global_connect`` then skipped them (ODB-0379), leaving the new cells'
  supply pins open. The supplies are left free and every mark is cleared
  before the nets are connected.
* ``make eco-checks`` first passed the patched RTL as ``RTL`` to the
  recursive make, which also resynthesized release 1.1's layout from it.
  The ECO's report showed the body registers 50 um from where release 1.1
  has them, and the sign-off run on that layout was stopped. Only the
  reset check's sources follow the level now (``RESET_RTL``), and release
  1.1's layout rebuilt to R23's figures.
* The stage set every start cell to PLACED after routing, so the memories
  and taps lost FIXED in the ECO's DEF, and the floorplan check's turned
  memory case matched nothing. Each cell now gets its own status back. The
  floorplan check's layer test used a wire method that does not exist; a
  placed DEF never reached it. It now decodes the routed wires.

4. Sign-off
===========

The ECO level was first signed off in the working checkout at commit
5816318 (run R25a, ``signoff run signoff/tbu_eco1.toml -j 12``, 49 min).
Every check passed but ``record``, since ``runs/signoff.csv`` had no row
for the level yet. The layout of that run had the memories as PLACED, and
the layout after the fix is otherwise the same: the edits, the touched
nets and the reports of the stage are equal.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 718 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  bench        15 of 15 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  mutants      2 of 2 items passed, 1866 s
   PASS  slack        36 of 36 items passed, 1125 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tbu_eco1 (not signed off): 30 passed; failed: record

``make signoff SIGNOFF_JOBS=12 THREADS=8`` then ran from a clean clone
of commit 86e9460 with an empty build folder (run R25, 114 min). It built
release 1.1's layout, the ECO and both sets of views, and signed off both
levels one after the other, recording their figures.

.. code-block:: text

   SIGNOFF PASS tbu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS tbu_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   PASS  frozen       6 of 6 items passed, 573 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  clocks       10 of 10 items passed, 2403 s

Lock has nothing to judge in a clone, which has no locked copy beside it;
in the working checkout it passed at both levels. The project's own checks
then passed on both layouts: the scan trace and shift of all 16 chains,
the reset check on the RTL (patched for the ECO) and the netlist, the
clock, flavour, bus, hand-off, timing view and floorplan checks, each
after its bad case failed. The clean build's synthesized netlists, final
DEFs, ECO netlist and ECO report equal the working checkout's byte for
byte, and the ECO's pin files and abstract equal release 1.1's. The level
``tbu`` gave R23's figures again (setup +35.7 ps, hold +4.4 ps at FF).
The layout picture drawn from the ECO's DEF equals release 1.1's.

The table gives R25's figures at ``tbu_eco1``, which equal R25a's,
beside release 1.1's (R23). The memories'
paths, power and drop rest on their typical-only views and are estimates.

=====================================  ================  ================
Figure                                 ECO 1 (R25)       Release 1.1
=====================================  ================  ================
Setup slack, SS, func                  +35.7 ps          +35.7 ps
Hold slack, FF / TT / SS               +4.6 / +16.5 /    +4.4 / +15.0 /
                                       +25.6 ps          +24.7 ps
Mean clock arrival, SS                 259.8 ps          260 ps
Register skew                          33.7 ps           33.6 ps
Port registers from the mean           13.7 ps           13.7 ps
Clock slew, TT                         34.5 ps           34.5 ps
Static drop, VDD / VSS                 2.75 / 2.12 %     2.75 / 2.12 %
Power, TT, workload                    157.6 mW          157.6 mW
Standard-cell area                     12,574 um2        12,572 um2
Signal wire                            779,589 um        777,854 um
Synthesized standard cells             73,196            73,756
Mutants, all / control                 29 of 30, 18/20   29 of 30, 18/20
Coverage, lines / branches             99.4 / 99.1 %     99.4 / 99.1 %
Workload, hit latency                  3,977, 9          3,977, 9
Cells added, moved, removed            28, 0, 0
Nets rerouted                          63
=====================================  ================  ================

The patched copy synthesizes to 560 fewer standard cells than release 1.1,
because synthesis takes a different course after the small change. It is
only the equivalence reference; the layout keeps release 1.1's cells and
adds 28. The same three mutants survive as in release 1.1, none in the
changed logic, and the draw held no mutant of the changed lines, which
the cases of section 1 cover instead. The gate simulation runs all
twelve runs of the patched bench on the patched copy's synthesized netlist
and on the ECO's final netlist, each from three random start states and
from all ones, and all 24 pass, the record and cache checks among them.

5. Bus plan on the ECO layout
=============================

``make bus-check`` and ``make bus-predict`` ran on the ECO's layout. The
prediction reads the clock tree database, which the ECO shares with
release 1.1, so it equals R23's. The routed slacks equal R23's within
0.2 ps, because the edits touch no bus net but the port register's own
QN nets, whose new loads sit beside it. This layout is therefore no new
test of the 50 ps tolerance.

=============  ==========  ==========  ==========
Bus            Predicted   Routed      Error
=============  ==========  ==========  ==========
Lookup         +568.9 ps   +565.4 ps   -3.5 ps
Result         +591.5 ps   +548.0 ps   -43.5 ps
Completion     +139.8 ps   +119.7 ps   -20.1 ps
Miss           +23.5 ps    +33.0 ps    +9.5 ps
Fill           +309.1 ps   +269.8 ps   -39.3 ps
Release        +213.8 ps   +226.8 ps   +13.0 ps
Descriptor     +75.5 ps    +66.8 ps    -8.7 ps
=============  ==========  ==========  ==========

6. Review
=========

A reviewer with no part in the change read the interface, the patches and
the edits and worked the invalidate sequence through reset, backpressure
and back-to-back packets. No fault was found in the design. The bench had
two gaps (doc/design_review.rst, E2 and E3): no run sent the record
through the output skid or held it in the read stage, and invalidates
never set their unused bits, which the interface requires to be zero.
After release 1.2 the bench patch gained a case that holds ``out_ready``
low for 862 cycles across an invalidate with two translations ahead of
the record, and checks that the record leaves third with its fields. It
fails on an RTL whose skid clears the record's pa, on which the earlier
bench passed, and ``make eco-bench`` passes with it (lock, design and all
twelve bench runs, 4 min 30 s). The whole sign-off of the level in R25
ran with the earlier bench; R28 (runs/r28_signoff.rst) ran it with this
case and passed.

7. Not judged
=============

As in release 1.1: DRC judged 80 of the die's 400 windows, LVS traced
metal to the cells' pins with the memories as black boxes, and glitch
power is left out. The edits add no register, so the stage's handling of
a new register (a leaf of the tree and a place in its strip's chain) is
described but was not exercised.
