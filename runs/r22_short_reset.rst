==============================================================
R22: short resets, the bank's result assertion and the minimum
==============================================================

After resets of one to three edges in mid-traffic, the RTL assertion of
every IOTLB bank that a result comes two edges after its lookup fired
while every port event was right (run R20, runs/r08_mutants.rst, section
5). Release 1.0 therefore asked for a reset of eight edges. This run traces
the firing edge by edge, finds its cause, restates the assertion, and
states the shortest reset that the design supports, three edges, with the
tests that apply it. The design's logic, netlists and layout are those of
release 1.0.

1. Runs
=======

Two sets of simulations on the RTL, all with every RTL assertion on:

* A scratch test, not committed, in a copy of the bench: six rounds of
  three resets each, of 1 to 8 edges, placed in hit traffic of eight
  streams over all four banks at a delay that changes each round, in
  cold-page misses with walks, leaf reads and fills in flight, and in the
  256-cycle clearing that follows a reset. With release 1.0's assertion:

  ======  =================  ===============================
  Edges   Assertion firings  Bench failures (port rules)
  ======  =================  ===============================
  1       8                  13, run stopped at its limit
  2       32                 13, run stopped at its limit
  3       24 (18 resets)     0
  4 to 8  0 (18 resets)      0
  ======  =================  ===============================

  With the restated assertion (section 4), lengths 1, 2, 3, 4, 5 and 8
  gave no firing, and the bench failures were the same.

* ``make reset-trace``, committed: the bench's reset test (section 5), with
  ``tests/reset_trace.sv`` as a second top that prints, at every rising
  edge, the values sampled there on the reset path of each bank. The bank
  of release 1.0 was written out with
  ``git show 701dafc:rtl/tbu_tlb_bank.sv > build/reset_trace/release_bank.sv``
  and given as ``RESET_TRACE_BANK``, with ``RESET_TRACE_EDGES`` 1 to 4.

  =====  ==========================  ==========================  ===============
  Edges  Firings, release 1.0 bank   Firings, restated property  Bench failures
  =====  ==========================  ==========================  ===============
  1      8 (4 banks at 2 edges)      0                           9
  2      8 (4 banks at 2 edges)      0                           3
  3      4 (4 banks at 1 edge)       0                           0
  4      0                           0                           0
  =====  ==========================  ==========================  ===============

  The bench failures are the same with both banks: ``desc_ready`` high and
  a leaf read offered at the first edges after ``rst_n`` rises, the first
  packet not taken at that ``desc_ready``, and after one edge four
  translations from before the reset.

2. Trace
========

Each line is one rising edge with the bench's cycle number and the values
sampled at it: ``rst_n``, the reset port register, the crossbar's copy of
the second stage, and for each bank its own copy (``r``), the crossbar's
``lookup_valid`` (``lv``), the bank's lookup copy (``h``), ``res_valid``
(``rv``), the enables of its two way macros (``en``) and its sequencer state
(``s``: 0 idle, 5 clear wait, 6 clear). Banks 1 to 3 showed the same values
as bank 0 at every edge and are cut here. An assertion message is printed
after the line of the edge at which it fired. Hits of the burst flow on all
four lanes and lookups are in flight in every bank when ``rst_n`` falls.

One edge, release 1.0's bank, the shortest failing length:

.. code-block:: text

   4440 rst_n1 port1 xbar1 | b0 r1 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4441 rst_n0 port1 xbar1 | b0 r1 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4442 rst_n1 port0 xbar1 | b0 r1 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4443 rst_n1 port1 xbar0 | b0 r0 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4444 rst_n1 port1 xbar1 | b0 r1 lv0 h0 rv0 en00 s5 | ... | desc_ready0 out_valid0000
     tbu_tlb_bank: result not two edges after its lookup        (banks 0 to 3)
   4445 rst_n1 port1 xbar1 | b0 r1 lv0 h0 rv0 en11 s6 | ... | desc_ready0 out_valid0000
     tbu_tlb_bank: result not two edges after its lookup        (banks 0 to 3)
   4446 rst_n1 port1 xbar1 | b0 r1 lv0 h0 rv0 en11 s6 | ... | desc_ready0 out_valid0000

Three edges, release 1.0's bank:

.. code-block:: text

   4441 rst_n0 port1 xbar1 | b0 r1 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4442 rst_n0 port0 xbar1 | b0 r1 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4443 rst_n0 port0 xbar0 | b0 r0 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4444 rst_n1 port0 xbar0 | b0 r0 lv0 h0 rv0 en00 s5 | ... | desc_ready0 out_valid0000
   4445 rst_n1 port1 xbar0 | b0 r0 lv0 h0 rv0 en00 s5 | ... | desc_ready0 out_valid0000
     tbu_tlb_bank: result not two edges after its lookup        (banks 0 to 3)
   4446 rst_n1 port1 xbar1 | b0 r1 lv0 h0 rv0 en00 s5 | ... | desc_ready0 out_valid0000
   4447 rst_n1 port1 xbar1 | b0 r1 lv0 h0 rv0 en11 s6 | ... | desc_ready0 out_valid0000

Four edges, release 1.0's bank, no firing:

.. code-block:: text

   4441 rst_n0 port1 xbar1 | b0 r1 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4442 rst_n0 port0 xbar1 | b0 r1 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4443 rst_n0 port0 xbar0 | b0 r0 lv1 h1 rv1 en11 s0 | ... | desc_ready1 out_valid1111
   4444 rst_n0 port0 xbar0 | b0 r0 lv0 h0 rv0 en00 s5 | ... | desc_ready0 out_valid0000
   4445 rst_n1 port0 xbar0 | b0 r0 lv0 h0 rv0 en00 s5 | ... | desc_ready0 out_valid0000
   4446 rst_n1 port1 xbar0 | b0 r0 lv0 h0 rv0 en00 s5 | ... | desc_ready0 out_valid0000
   4447 rst_n1 port1 xbar1 | b0 r1 lv0 h0 rv0 en00 s5 | ... | desc_ready0 out_valid0000
   4448 rst_n1 port1 xbar1 | b0 r1 lv0 h0 rv0 en11 s6 | ... | desc_ready0 out_valid0000

3. Cause
========

The lines show an assertion fault, not a design fault:

* The crossbar and every bank take the reset at the same edges (``xbar0``
  and ``r0`` together, from 4443), because each unit has its own copy of
  the same second stage. At the first of them, 4443, the crossbar's
  ``lookup_valid`` and the bank's ``lookup_held_valid`` and ``res_valid``
  are still those of the traffic; after it all three are 0 in every bank.
  No result follows the reset without its lookup, and no register of the
  bank, the crossbar or the macro read path is left out of the reset or
  reset an edge apart from its partner. The first lookup after the reset
  waits for ``lookup_ready``, which the 256-cycle clearing holds low.
* The property was ``res_valid == $past(lookup_valid, 2)`` under
  ``disable iff (rst_n !== 1'b1)``. ``$past`` samples at every edge,
  disabled or not, so at the first two edges after the bank's reset it
  compared the reset ``res_valid`` with a ``lookup_valid`` of 4442 or 4443,
  a lookup that the reset edge cancelled in both units. The simulator
  evaluates the disable with ``rst_n`` as it is after the edge's updates, so
  at 4445, the bank's last reset edge of a three-edge reset, the check was
  already on. With four edges the ``$past`` value at the first checked edge
  (4446) is ``lookup_valid`` of 4444, which the reset had cleared, so the
  property held.

4. Fix
======

The property in ``rtl/tbu_tlb_bank.sv`` now states the rule across a reset
and holds at every edge, in reset too, once ``rst_n`` is known two edges
back: ``res_valid`` equals ``rst_n`` one and two edges back AND
``lookup_valid`` two edges back. A reset edge at either of the two edges of
a lookup cancels its result, and a result without its lookup, or one
that outlives a reset edge, fails.

``tests/cases/result_held_in_reset.sed`` makes every bank's
``res_valid`` keep its value at the first edge of a reset. ``make
bench-cases`` runs the bench's reset test on that RTL and requires the
restated assertion to fire; it fired in all four banks at the edge after
the reset's first unit edge, and the bench's port rules passed the run, so
only the assertion sees that fault.

The logic is unchanged. Synthesis of the RTL with the restated property
gave a netlist byte-identical to release 1.0's (``build/synth/tbu.v``,
sha256 ``3b7171b0ce2a67cc...``), so no layout stage reran, and the
equivalence check of the RTL with release 1.0's placed netlist
(``make equivalence``) ended EQUIVALENT, exit 0.

5. The minimum reset
====================

Interface section 10 now states three edges. ``rst_n`` passes the port
register and the second stage, so the units take a reset of *k* edges at
edges 3 to *k* + 2, counting the first edge at which ``rst_n`` is low as
edge 1, and the outputs are those from before the reset until edge 3. With
three or more edges no such output is seen at an edge at which ``rst_n`` is
high, so the DMA, which shares ``rst_n``, sees none. With one or two edges
the traces show ``desc_ready`` still high at the first two or one edges after
``rst_n`` rises, and after one edge leaf reads and translations from before
the reset too, while every unit still takes the reset. Nothing in the design
needs more than three edges; eight was only the shortest reset that a
committed check applied.

The tests at the minimum:

* ``+test=reset`` of the bench resets for exactly three edges
  (``MIN_RESET_EDGES``). Before the reset a walk, a leaf read and a page
  request are outstanding, a walk, a leaf read and a page request are
  offered and held by the link models, and eight streams gather the 32 warm
  pages: 34 translations out since the burst began and 222 of its 256
  pending, lookups in all four banks (trace above). The first packet after
  the reset, a context load, is taken at the first edge at which
  ``desc_ready`` is high. The bench's model checks every valid and ready
  output low from the fourth edge of a reset through the third edge after
  it. The test runs in CI, in sign-off's bench, and in its gate simulation
  on the synthesized and final netlists.
* ``tests/reset_x_tb.sv`` holds ``rst_n`` low for three edges from an
  unknown start; the RTL and release 1.0's routed netlist pass with the
  ready inputs at 1 and 0, and its faulty RTL still fails
  (``make reset-check``, doc/checks.rst, section 4).

6. Results
==========

All on the RTL of commit 23efc5b or the same bench, with release 1.0's
netlists:

* ``make bench`` (sign-off's lock, design, bench, mutants and coverage
  checks), 8 min 50 s: the bench passed 15 of 15 runs with the reset test at
  three edges; the mutant draw caught 29 of 30 and 18 of 20, the same kills
  as run R19, with the same three survivors (4, 93 and 101); coverage 99.4 %
  of lines and 99.1 % of branches, as before.
* Sign-off's gate simulation alone (``--only gatesim``, 6 jobs, 12 min 48 s):
  24 of 24 runs passed on the synthesized and final netlists, the reset test
  among them at three edges with the same counts as on the RTL.
* ``make bench-cases``: all four bad-RTL cases fail as required, the new one
  with the restated assertion in all four banks at edge 4444, the edge after
  the banks' first reset edge, while the bench itself reported
  ``BENCH PASS``; 14 s.
* ``make reset-check``: RTL and routed netlist pass at three edges with the
  ready inputs at 1 and 0; the faulty RTL fails.
* ``make equivalence``: EQUIVALENT, exit 0; synthesis byte-identical.
* The review draw at seed 2 (``--only mutants --seed 2``, 4 jobs, 14 min
  13 s): 26 of 30 and 20 of 20, the kills of run R20, with the same four
  survivors (1, 12, 19 and 21).
* The whole sign-off, ``make signoff SIGNOFF_JOBS=12 THREADS=8`` on the
  build folder of release 1.0 with the RTL of commit 23efc5b (the layout
  stages did not rerun, their inputs being unchanged): SIGNOFF PASS, 29
  checks passed and none failed; not applicable: frozen (release 1.0 has no
  ECO), antenna, levels, faults and record. Its 19 figures, written to
  runs/signoff.csv, were equal to release 1.0's, so the file did not change
  (setup slack 0.029631 ns, hold slack 0.010004 ns, 73,756 cells, 157.637 mW,
  bench 2060 cycles and 3977 translations per thousand cycles). The
  project's own checks after it passed (``make`` exit 0). 83 min 5 s. The
  ``FAIL`` lines of the scan-chain check in its log are that check's
  required failures on its bad inputs. That machine and its build folder
  are gone; the log is not kept.
* The same command again on a new machine from an empty build folder, with
  the RTL of commit c62152d: synthesis, every layout stage, the views, the
  whole sign-off and the project's own checks reran in 76 min (11:25 to
  12:41 by the machine's clock). SIGNOFF PASS, 29 passed, none failed, the
  same five not applicable; gate simulation 24 of 24, mutants 2 of 2, the
  scan shift (16 chains) and the reset check at three edges passed; make
  exit 0. The 19 figures and doc/layout.png came out equal to the
  committed ones (git showed no change), so make rebuilds release 1.0 from
  the committed files.
* The CI command (``.ci/run``) on a clean clone of commit 5291ca7 with an
  empty HOME: exit 0 in 19 min 0 s.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 288 s
   PASS  coverage     3 of 3 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 524 s
           note: survivor 4 (all): rtl/tbu_expander.sv:281: bit 1 of the value ...
           note: survivor 93 (control): rtl/tbu_miss.sv:646: ... fill_valid stuck at 1 ...
           note: survivor 101 (control): rtl/tbu_miss.sv:646: ... inverted ...
   PASS  gatesim      24 of 24 items passed, 762 s
