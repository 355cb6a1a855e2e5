..
   ===========================================================================
   checks.rst: scan shift and reset checks by simulation
   ===========================================================================

================================
Lusk-TBU scan and reset checks
================================

1. Design
=========

The routed ``tbu`` netlist holds 15,765 SDFH scan flops in 16 chains, each
from ``scan_in[i]`` to ``scan_out[i]``, stitched by location and then
reordered along the clock tree, as the Lusk-TBU physical flow, section 6,
describes. The SDFH has only a QN output,
so the shifted data inverts at every flop, and a chain of L flops returns
its input inverted when L is odd. ``rst_n`` is synchronous and reaches the
units through a port register and a second register for each unit, so the
units act on it at the third rising edge after it falls (Lusk-TBU interface,
section 10).

Two checks simulate these properties in four states from an unknown start,
with every register and memory word at X. They read the routed netlist and
DEF as the layout flow left them and never start the flow, so ``make final``
must have run before. The simulator and its options are set in
``tools/sim.mk``, with at most 6 threads, and all results are written under
``build/checks``. The reset check reads the patched copy's RTL. ``make
grade-checks`` runs the same checks, and the other checks of the layout, on
the 950 MHz grade's layout, with the results under ``build/g950/checks``;
its bus check reads the grade's table of the bus plan.

The targets are listed below with their run times on the current netlist.

=================  ================================================  ========
Target             Checks                                            Run time
=================  ================================================  ========
``scan-check``     Trace and shift of every chain, routed netlist    17 s
``reset-check``    Control outputs known through and after reset,    3 s
                   on the RTL and the routed netlist
``sim-checks``     Both of the above
=================  ================================================  ========

Each target first runs on a faulty copy of its input, made by a script in
``tests/cases``, and stops unless the check refuses that copy. The cell
models (section 2) add 13 s to the first run after every change of the
routed netlist.

2. Cell models
==============

The kit's Verilog cell models cover the RVT flavour alone, while the netlist
mixes RVT, LVT and SLVT cells. ``scripts/cell_models.py`` therefore writes a
functional model of every cell that the netlist uses from the slow-corner
Liberty of the three flavours, the files that synthesis reads. Each output
function, flip-flop group and latch group is translated as written. An
integrated clock gate (``latch_posedge_precontrol``) becomes a latch that
is open while the clock is low and holds the enable ORed with the test
enable, ANDed with the clock. Any other kind of cell, or a cell that the
Liberty lacks, stops the script. The models carry no delays.

The current netlist uses 241 cells. The three memory macros take their
models from ``models/``. Note that the models give plain gate pessimism: an
unknown input makes the output unknown unless another input decides it, and
unknowns that reconverge are not resolved.

3. Scan shift check
===================

3.1 Trace
---------

``scripts/scan_chains.py`` follows each chain through the routed netlist
from ``scan_in[i]``: from a net to the SI pin that it feeds, through
buffers, hold delay cells and inverters, and on from that flop's QN. A chain
passes the trace when it ends at ``scan_out[i]``, meets no flop twice and
has an even count of inverters between its flops. The trace also counts
the hops whose two flops hang on different clock leaves, for the report
alone. Every scan flop must lie
in exactly one chain, and the DEF must place as many scan flops as the
netlist holds. The traced counts become the lengths that the shift expects.

3.2 Shift
---------

``tests/scan_shift_tb.sv`` holds ``scan_en`` at 1 and ``rst_n`` low, and
shifts into all 16 chains at once on a 10 ns clock, the period of the
``shift`` mode. With the longest accepted chain
``limit`` = longest traced chain + 64, the stream of chain i has the three
segments below, each 2 x ``limit`` + 256 cycles long, 8,111 cycles in all.

=======  ==============================================================
Segment  Stream of chain i
=======  ==============================================================
0        Zeros, with a single one at cycle ``limit`` + 16 i
1        Ones, with a single zero at cycle ``limit`` + 16 i
2        Random bits from a generator seeded by the chain number
=======  ==============================================================

Each output is sampled before the next bit goes in. The bench measures the
length of each chain from the arrival of the single one and of the single
zero, and the chain passes when:

* both arrive after exactly the traced count of flops,
* the flushed output of segment 0 is 0 after an even count of flops and 1
  after an odd count, and
* every output bit from cycle L on equals the input bit of L cycles before,
  inverted when L is odd, and is never unknown.

The markers of neighbouring chains are 16 cycles apart, so data that leaves
at another chain's port shows as a wrong length even where the two chains
are equally long.

3.3 Results
-----------

The routed netlist of run R23 passes both steps. The table gives the
traced chains, whose lengths the shift confirmed.

=====================================  ==========  ==========  ============  ============
Chains                                 Flops       Output      Inverters     Leaf changes
=====================================  ==========  ==========  ============  ============
0 to 2, 4, 5, 7, 8, 10, 11, 13, 14     985         Inverted    0 to 36       55 to 151
3, 6, 9, 12, 15                        986         True        2 to 30       51 to 144
=====================================  ==========  ==========  ============  ============

The 16 chains change clock leaf 1,646 times in all.

All 15,765 scan flops of the netlist are chained, and the DEF places
15,765. The inverters between flops lie in the buffering of flop outputs
that also feed logic, and each chain holds an even count of them.

3.4 Faulty netlist
------------------

``tests/cases/scan_swapped.tcl`` swaps the SI nets of the first and the last
scan flop in the netlist file, which on the netlist of R23 lie in chains 2
and 3. The trace reports that chain 2 ends at ``scan_out[3]`` and chain 3 at
``scan_out[2]``, and the shift that the single one of chain 2 arrives after
1,079 cycles where the trace counted 908 flops, with 6,208 of its 7,749 bits
wrong.

4. Reset check
==============

4.1 Sequence
------------

``tests/reset_x_tb.sv`` runs the block at 1.176 ns from an unknown start
with every input defined: valid inputs and data at 0, ``scan_en`` at 0 and
the ready inputs (``out_ready``, ``axi_arready``, ``ptw_req_ready``,
``pri_ready``) all at 1 or all at 0. Ready held high lets a handshake clear
a valid register that has lost its reset, so each view runs once with each
setting. The sequence is given below, with edges counted as rising edges of
``clk`` after the fall of ``rst_n``. ``rst_n`` is low at three edges, the
shortest reset of interface section 10, and the units take the reset at
edges 3 to 5.

=============================  ===========================================
Time                           Action
=============================  ===========================================
0.294 ns, before edge 1        ``rst_n`` falls
After edge 1                   At least one control output must be unknown
After edge 3                   Checking starts
0.294 ns after edge 3          ``rst_n`` rises
After edge 403                 Checking ends
=============================  ===========================================

The control outputs are ``desc_ready``, ``out_valid[3:0]``,
``axi_arvalid``, ``axi_rready``, ``ptw_req_valid``, ``ptw_rsp_ready`` and
``pri_valid``. While checking, each is sampled at the falling edge and a
quarter period before the next rising edge, and fails on any X or Z bit.
``scan_out`` and the data outputs are not checked. The 400 edges after
reset cover the 256-cycle clearing of the IOTLB and the walk cache.

4.2 Results
-----------

The RTL and the routed netlist pass with the ready inputs at 1 and at 0. The
table gives what both views showed, which is the same in every run.

==================  ==============================================
Output              Behaviour after edge 3
==================  ==============================================
``desc_ready``      Low, first high after edge 263
``axi_rready``      Low, first high after edge 6
``ptw_rsp_ready``   Low, first high after edge 6
Others              Low throughout
==================  ==============================================

After edge 1 the netlist shows all 7 control outputs unknown, but the RTL
only 2 with the ready inputs at 1 and 5 with them at 0. An RTL register whose
reset is unknown takes the else branch of ``if (!rst_n)``, and so may leave
X sooner than the gates do.

4.3 Faulty RTL
--------------

``tests/cases/pri_valid_reset_removed.sed`` deletes the reset of
``pri_valid`` in a copy of the page-request queue under
``build/checks/reset/bad``. With the ready inputs at 0 the check reports
``pri_valid`` unknown in all 800 samples from edge 3 on. With them at 1 the
run passes, because ``pri_ready`` clears the register at the first edge.

5. Limits
=========

Both checks are zero-delay simulations. Shift and capture timing are left
to the timing sign-off, and capture, the test enables of the clock gates
with ``scan_en`` low, and any scan pattern other than the three segments are
not simulated. The chain lengths that the shift expects come from the trace
of the same netlist, and the DEF confirms only the total count of scan
flops, not the order of each chain.

The reset check holds every input constant and sends no traffic, so
registers that only traffic reaches, the data outputs and the end of the
4,096-cycle quiet period after reset are not covered. The RTL view is
optimistic about unknowns, as section 4.2 shows, and the netlist view is
the stricter of the two.
