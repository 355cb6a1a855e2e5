==========================================
Lusk-TBU specification
==========================================

1. Design
=========

Lusk-TBU is the gather translation unit of the accelerator SoC's system MMU.
It takes scatter-gather descriptors from one cluster DMA, expands them into
44-bit element IOVAs, translates them in a four-bank IOTLB and returns 40-bit
physical addresses to the DMA in stream order. A miss is resolved through a
walk cache and an AXI4 leaf fetch, or through the SMMU's shared walker. A
fault drops the element, keeps its metadata and raises a page request, and
only the faulting stream stalls until the element is reissued. The chip holds
eight instances, one beside each cluster DMA.

The block is one flat ASAP7 level named ``tbu`` with one clock ``clk`` at
850 MHz (1.176 ns) and 19 SRAM macros. The ports, packets and the rules
where requests meet are given in the interface description; this document
gives the structure that implements them.

The main figures are given below.

=====================================  =========================================
Item                                   Value
=====================================  =========================================
Streams                                16
Lookup lanes (``LANES``)               4
IOTLB                                  4 banks x 2 ways x 256 sets, 2,048 pages
Walk cache                             2 ways x 256 sets of level-2 pointers
Miss table                             16 entries, at most 4 allocated a stream
Tracker                                256 entries, 16 a stream
Page-request queue                     32 entries
Peak                                   4 translations a cycle
Sustained hit-only target              3,000 translations per 1,000 cycles
IOTLB hit latency                      9 cycles, 10 allowed
=====================================  =========================================

2. Sizing parameter
===================

``LANES`` is the number of lookup lanes. Lane ``i`` carries only tracker
slots with slot mod 4 = ``i``, which gives each tracker bank at most one
write a cycle. Only ``LANES`` = 4 is built. The top level refuses any other
value at elaboration, because 3 or 5 lanes break the binding of lanes to
tracker banks and need a completion queue in front of each tracker bank, with
credit back to the grant.

3. Pipeline
===========

The hit path is timed from the descriptor port register (edge 0) to the
output port register (edge 9). The table below gives the work between edges.
The tenth allowed cycle is kept for a bus station.

======  ==============================================================  ==========
Edge    Work before the edge, and the register it loads                 Unit
======  ==============================================================  ==========
0       Descriptor port register                                        ingress
1       Decode, stride multiples, write the stream slot; stream pick    ingress,
        register (sees the descriptor being decoded)                    expander
2       Slot select, element IOVAs, page split, tracker allocation,     expander
        metadata write; lane request register
3       Bank hash, merge, grant over the two oldest entries of each     xbar
        lane; bank request register
4       The way macros capture the set index                            tlb_bank
5       Tag compare, way select; bank result register                   tlb_bank
6       Result of the granted bank for each lane, permission check;     xbar
        completion register
7       Results macro write; entry marked done                          tracker
8       Head check, release pick; the results macro captures the read   tracker
        address
9       Lane assembly; output port register                             tracker
======  ==============================================================  ==========

Two loops close in one cycle and cannot be pipelined. The bank grant loop
runs from the lane holding registers through the grant and back, inside the
xbar. The head-advance loop runs from the head pointer through the done bit
of the head entry and the release pick back to the head pointer, inside the
tracker.

4. Units
========

4.1 Reset distribution
----------------------

``rst_n`` is captured in a port register, and a second stage gives each unit,
and each IOTLB bank, a copy of its own. A unit is therefore reset two edges
after ``rst_n`` falls and leaves reset two edges after it rises. Every
register that steers control is reset; data registers are not.

4.2 Ingress
-----------

The ingress holds the descriptor port register, the per-stream context table
(context ID, access kind, generation) and the invalidate sequencer.

* ``desc_ready`` is a register. It is high when the port register is empty or
  is emptied in this cycle, and the block is not in reset, not clearing the
  IOTLB and not inside an invalidate.
* A descriptor in the port register is decoded and handed to the expander
  (``desc_push``) with its stride multiples and the context of its stream,
  in the cycle after it was accepted, if the expander reports a free
  descriptor slot for the stream (``slot_free``). Otherwise it waits in the
  port register, and the port stays stopped.
* A descriptor with ``count`` = 0 or ``size`` = 7 is dropped.
* A context load writes the context table. A resolution is handed to the
  tracker (``resolve``). The table's generations go to the tracker
  (``stream_gen``).
* An invalidate starts the sequence of section 6.

4.3 Expander
------------

The expander holds two descriptor slots a stream, in order, and the four
metadata macros.

* Stream pick: a registered round robin over streams that have a descriptor
  (or one arriving on ``desc_push``) and fewer than 16 tracker entries in
  use. A stream is never picked in two consecutive cycles, which costs nothing
  because a stream releases at most one element a cycle. No stream is picked
  while ``inval_hold`` is high.
* Expansion: for the picked stream, the next elements of its oldest
  descriptor are turned into translations, in order, into consecutive tracker
  slots starting at the stream's tail. Slot ``t`` goes to lane ``t mod 4``.
  At most ``LANES`` translations are made in a cycle, no more than the free
  entries of the stream, and none on a lane that is not ready or that a
  reissue uses in the same cycle. The expansion stops at the first
  translation that cannot go; the next pick of the stream continues from
  there. An element that crosses a 4 KiB page gives two translations (first
  part with ``more`` set); the two parts may go out in different cycles.
* For each translation the expander sends an allocation to the tracker and
  writes the metadata macro of bank ``slot mod 4`` at address
  ``{stream, slot[3:2]}`` with {context, VPN, access kind}.
* When a descriptor's last translation has been made, its slot is free.
  ``slot_free`` is a register and already counts the push and the frees of
  the current cycle.
* The expander keeps the tail and the count of entries in use for each
  stream; ``released`` from the tracker lowers the count.
* Reissue: the tracker names at most one entry a tracker bank. The expander
  reads its metadata and, one cycle later, puts it on the lane of its slot
  with ``reissue`` set. A reissue has priority over new translations on its
  lane. ``reissue_ready`` acknowledges the request in the cycle it is taken.
  A reissue carries only stream, slot, context, VPN and access kind; the other
  fields of the element are already in the results macro.

4.4 Crossbar
------------

* Each lane has a queue of four entries, so that ``lane_ready``, which is a
  register, can cover the request already in flight. An entry that arrives in
  an empty queue can be granted in the same cycle.
* Grant: each cycle the xbar looks at the two oldest entries of every lane,
  computes their banks (``bank = VPN[1:0] xor VPN[11:10]``) and grants at most
  one entry a lane and one lookup a bank. Entries of other lanes that want
  the page of a granted lookup (same context and VPN) are granted with it and
  share its result. Lanes take turns in a rotating order. A lane whose
  ``replay_hold`` is high is not granted, which frees its completion slot
  three cycles later for a tracker replay. A bank whose ``lookup_ready`` is low
  (fill or clearing) is not used.
* The granted lookups are registered (bank request register) and drive the
  way macros' set index directly.
* Two cycles later each bank returns its result. Each granted entry takes the
  result of its bank, and the permission check of its own access kind, into
  the completion register of its lane. ``hit`` is set only when the page was
  found and allows the access; a permission failure on a hit is a miss.
* ``idle`` is high when no lane queue and no pipeline stage holds a request.

4.5 IOTLB bank
--------------

Each of the four banks holds two ways of 256 sets in two 256x64 macros, and
one LRU bit a set in flip-flops.

=============  ==========  ====================================================
Field          Bits        Meaning
=============  ==========  ====================================================
``ppn``        27:0        Physical page number
``read``       28          Reads allowed
``write``      29          Writes allowed
``vpn_tag``    51:30       VPN bits 31 to 10
``ctx``        59:52       Context ID
``valid``      60          Entry holds a page
=============  ==========  ====================================================

The set index is VPN bits 9 to 2. VPN bits 1 and 0 follow from the bank and
VPN bits 11 and 10, so the tag holds VPN bits 31 to 10.

* A lookup reads both ways; at the next edge both tags are compared. Both ways
  cannot hold one page (see the fill rule), and way 0 is taken if they ever
  do. A hit points the set's LRU bit at the other way.
* A fill takes three cycles of the macros: it reads the set, compares, and
  writes the way that holds the page, else an invalid way, else the LRU way.
  ``lookup_ready`` is low one cycle ahead of each macro cycle that the fill
  uses.
* Clearing writes zero into both ways of every set, 256 cycles, after reset
  and on ``scrub_start``; ``scrub_busy`` is high meanwhile.

4.6 Miss handling
-----------------

The miss unit holds the 16-entry miss table, the walk cache, the AXI4 read
master and the walker link.

* Every completion with ``hit`` low is a miss. The miss unit answers each one,
  one cycle later, with a verdict on the same lane. A miss merges into an
  open entry with the same context and VPN; otherwise it takes a free entry,
  if its stream holds fewer than four. Misses of one cycle to one page share
  one new entry (the lowest lane takes it). Otherwise the verdict is a reject
  and the tracker retries the element later.
* Each entry counts its waiting elements. An entry ends with an outcome (ok
  with PPN and permissions, fault or abort), announced once on ``done``. It
  is free again when every waiting element has read its outcome
  (``replay_valid`` with the entry's index, one count each).
* An open entry first looks up the walk cache (set VPN bits 16 to 9, tag
  context and VPN bits 31 to 17; one lookup a cycle). On a hit it reads the
  leaf over AXI (ID = entry), with the pointer of way 0 when both ways hold
  the table; on a miss it sends a walk request (ID = entry). A hit points
  the set's LRU bit at the other way, unless a fill is written in the same
  cycle, when only the fill's update is made.
* A walk response with status ok fills the LRU way of the walk cache, even
  when the other way holds the same table, and gives outcome ok. An AXI leaf
  with ``valid`` set gives outcome ok; without, fault. A walk fault gives
  fault. An AXI error or a walk abort gives abort.
* Outcome ok fills the IOTLB bank of the page before ``done`` is announced.
* For 4,096 cycles after reset every response is accepted and dropped, and no
  request is sent. A response whose ID names an entry that is not waiting for
  it is dropped.
* ``retry_allowed`` is high while a miss-table entry is free. ``idle`` is high
  when every entry is free.
* Clearing writes zero into both walk-cache ways, 256 cycles, after reset and
  on ``scrub_start``.

4.7 Tracker
-----------

The tracker holds 256 entries in a static split of 16 a stream. Entry
``{stream, slot}`` lives in tracker bank ``slot mod 4`` at address
``{stream, slot[3:2]}``. Each bank has one 64x64 results macro, and the
state of every entry is in flip-flops.

The results macro word is given below.

=============  ==========  ====================================================
Field          Bits        Meaning
=============  ==========  ====================================================
``tag``        7:0         Descriptor tag
``more``       8           First part of a split element
``last``       9           Last translation of the descriptor
``len``        16:10       Bytes
``offset``     28:17       Page offset of the first byte
``status``     30:29       Output status
``ppn``        58:31       Physical page number
=============  ==========  ====================================================

The entry states and their changes are given below. Every change named here
happens at one clock edge.

==========  ========================================================================
State       Meaning and exits
==========  ========================================================================
FREE        Not in use. Allocation: PEND.
PEND        Lookup in flight. Completion with hit: DONE (results written).
            Completion without hit: MISS (side fields written).
MISS        Waiting for the miss verdict. Accept: WAIT with the entry's index.
            Reject: RETRY.
WAIT        Waiting on a miss-table entry. Its ``done``: REPLAY.
REPLAY      Reads the outcome of its miss entry and writes the results macro
            (masked to PPN and status). Ok and permitted: DONE. Abort: DONE
            with status abort. Fault, or ok without the permission: FAILED.
FAILED      Waiting for a resolution of the stream's page request. Success, or
            failure for another page: RETRY. Failure for its own page: FAULT.
FAULT       Writes status fault (masked). Then DONE.
RETRY       Waiting to be reissued, while ``retry_allowed`` is high and no
            invalidate is in progress. Reissue taken: PEND.
DONE        Translated. Released at the head: FREE. Invalidate requeue: RETRY.
==========  ========================================================================

* A completion of a new element writes the whole results word; a completion
  of a reissue writes only PPN and status, through the macro's write mask.
* The tracker carries out at most one REPLAY or FAULT write a cycle, in a
  tracker bank whose lane has no completion in that cycle. While a bank holds
  such an entry, ``replay_hold`` of its lane is high, which keeps that lane's
  completion slot free.
* A failed element raises a page request when its stream has none
  outstanding. The stream then holds {VPN, context, generation} of the
  request. Each failed element records whether its page and context equal the
  request's; that bit decides its way on a failure resolution.
* A resolution that matches the stream's outstanding request clears it. No
  REPLAY write is made in a cycle in which a resolution is taken, so an
  element never fails at the edge at which its stream's request is cleared
  and left without a request.
* A miss accepted by a miss-table entry in the cycle in which that entry
  announces ``done`` goes straight to REPLAY. The miss unit also never merges
  a miss into the entry whose ``done`` it announces in that cycle.
* An entry picked for release at the edge of ``inval_requeue`` leaves with its
  translation and is not requeued; it counts as already picked. The requeue
  turns every other DONE entry into RETRY, whatever its status.
* Release: each tracker bank picks, round robin, one stream whose head slot
  is in the bank and DONE. The pick reads the results macro; one cycle later
  the lane is assembled into the output register. The head advances at the
  pick, ``released`` tells the expander, and the entry is FREE. An output
  skid of one stage holds picks that meet a low ``out_ready``; no pick is made
  unless the skid has room.
* Reissue offer: each tracker bank holds one offer in a register, loaded
  while it is empty with an entry in RETRY. The offer is picked round robin
  over the streams that have such an entry in the bank, starting after the
  stream whose miss the miss table last accepted in the bank, and then the
  lowest slot of that stream. The offer is valid while ``retry_allowed`` is
  high and no invalidate is in progress, and it is taken when the expander
  acknowledges it. Several reissues can reach the miss table for one freed
  entry, and only the first is accepted, so the round robin follows
  accepts, not offers. An offer that is not taken when the miss table
  accepts a miss in the bank is given up and picked again, so that no
  offer picked before an accept is served after it.
* ``idle`` is high when no entry is in PEND, MISS, WAIT, REPLAY or FAULT.

4.8 Page-request queue
----------------------

The queue holds page requests in the 32x46 register file and sends them in
order on the page-request port. An entry is {write, VPN, context, stream}.
A register a stream holds whether the stream has an entry in the file, its
address and its generation. A stream raises a request only when none of its
own is outstanding, so an entry that it still has in the file was resolved
before it left. The new request overwrites that entry at its address, and
the overwritten one is never sent; otherwise it is appended. The queue is
not told of resolutions, so a resolved entry that no request overwrites is
read and sent with its own fields. The file holds at most one entry a
stream, 16 in all, and never fills. The read takes the entry's generation
into the read stage with the word, so a request that has been read for the
port leaves with its own generation, also when it was resolved meanwhile
and the stream has raised another. An entry is not overwritten in the cycle
in which the read takes it.

5. Memories
===========

The 19 macros stand behind wrappers. The project's own behavioural models
give the read-during-write behaviour below, which the RTL relies on.

=====================  ======  =============================  ================================
Macro                  Count   Use                            Read during write
=====================  ======  =============================  ================================
fakeram_256x64         8       IOTLB ways                     Read-first (old word)
fakeram_256x64         2       Walk cache ways                Read-first (old word)
fakeregfile_64x64      4       Tracker metadata               Old word on a read of the written
                                                              address
fakeregfile_64x64      4       Tracker results                Old word; a write and a read of one
                                                              entry are never in one cycle
fakeregfile_32x46      1       Page-request queue             Old word
=====================  ======  =============================  ================================

A macro's output holds while it is not enabled. Write masks are per bit, a
set bit writes.

6. Invalidate sequence
======================

1. The port stops (``desc_ready`` low) and ``inval_hold`` stops new picks and
   reissues.
2. The ingress waits until the xbar, the miss table and the tracker are idle.
3. ``inval_requeue`` turns every DONE entry into RETRY.
4. ``scrub_start`` clears the IOTLB and the walk cache, 256 cycles.
5. ``inval_record`` asks the tracker for the invalidate-complete record, which
   goes out on lane 0 behind every translation already picked.
6. After ``inval_record_done`` the hold is released and the port accepts
   again.

7. Clocks, reset and test
=========================

There is one clock, ``clk``, in two modes. ``func`` runs 1.176 ns with
``scan_en`` held at 0. ``shift`` runs 10 ns with ``scan_en`` free, so that
it times the scan paths and also ``scan_en`` to every scan multiplexer and
clock-gate test enable, which must settle within the shift cycle between
the last shift edge and the capture edge. Capture runs at the functional
clock, so ``func`` times it. Setup is met at
SS (0.63 V, 100 C) and hold at SS and FF, with 35 ps setup and 8 ps hold
uncertainty and 5% derates. The SRAM models are typical-only and are derated
by 10%; figures that rest on them are estimates.

Clock gates are instances of the kit's integrated gating cell behind a
wrapper, one a register group with a common enable (stream slots, miss-table
entries, bank pipelines, output skid); ``scan_en`` drives their test enable.
All flip-flops become scan flip-flops in 16 chains stitched by location after
the first global placement. One clock on one edge needs no lockup latch.

8. Size
=======

The plan estimated 50,000 cells and 7,000 um2 of cells at ``LANES`` = 4.
Synthesis of the whole RTL at SS, with registers and clock gates kept,
gives the figures below, and the planned size is corrected to them. The
block figures are those of the frozen RTL; the unit figures come from the
first synthesis runs.
``LANES`` stays at 4: it is the only value the tracker supports, and 3
lanes would cut the peak below the three translations a cycle that the
workload needs. Nothing was padded or removed to move the count.

=====================  ==========  =========================================
Unit                   Cells       Main cost
=====================  ==========  =========================================
tracker and queue      about 24k   256 entry states, miss indices, release
miss                   about 19k   merge compares, outcome reads, LRU
expander and ingress   about 15k   32 descriptor slots, edge-2 adders
xbar                   about 10k   four lane queues, grant, lane pipes
IOTLB banks            about 8k    LRU bits, fill sequencing, compare
Block                  73,205      15,749 registers, 10,438 um2 of cells
=====================  ==========  =========================================

Unit figures come from synthesis of each unit alone and add up to more than
the block, where synthesis shares logic across units.

9. Floorplan
============

The core was sized from the synthesized cell area and the 8,997 um2 of
macros at 52% utilization and an aspect ratio of 1.6. The outline is frozen
with the RTL at the figures below. The 19
macros stand in two rows flush with the north and south core edges, in
facing pairs (west macro MY, east macro R0) across 14 um channels, so that
their M4 pins face the logic between them.

The frozen outline is given below.

========================  ======================
Item                      Value
========================  ======================
Die                       246.726 x 155.250 um
Die area                  38,304 um2
Core                      244.566 x 153.090 um
Core area                 37,441 um2
Utilization, floorplan    51.9 %
========================  ======================

The macro rows are given below.

=======  ===========================================================
Row      Macros, west to east
=======  ===========================================================
North    metadata 0 and 1, IOTLB bank 0, IOTLB bank 1, walk cache,
         page-request queue
South    metadata 2 and 3, IOTLB bank 2, IOTLB bank 3, results 0 and 1,
         results 2 and 3
=======  ===========================================================

Descriptors enter on the west edge, translated output and the AXI port
leave on the east edge, the walker link and page requests use the north
edge, and the clock, reset and scan ports the south edge, with ``clk`` at
its middle. The logic fills the band between the rows with data flowing
west to east. Signals use M1 to M7; M8 and M9 carry power only. The
physical flow description gives the grid and the scan chains.

9.1 Pin plan
------------

Each interface is one contiguous group of pins. Within a group the ports
follow in the order given below, and every bus runs bit by bit from bit 0:
from south to north on the west and east edges, and from west to east on
the north edge. Pins on the west and east edges are on M4, those on the
north and south edges on M5, three tracks apart (0.144 um), so that two
free tracks lie between neighbouring pin wires. Groups on one edge stand
at least 2 um apart. The west and east edges carry pins only in the band
between the macro rows, from 31.1 to 124.1 um on the west edge and from
31.1 to 135.4 um on the east edge.

The groups are given below. Positions are the first and last pin centres
of the floorplan.

=============  =====  ==============================  ====  ==========  ==============================
Group          Edge   Ports in order                  Pins  Span (um)   Placed
=============  =====  ==============================  ====  ==========  ==============================
Descriptor     West   ``desc_valid``,                 130   68.307 to   At the middle of the band,
                      ``desc_ready``, ``desc_data``         86.883      facing the ingress and the
                                                                        expander
Output         East   ``out_valid``, ``out_ready``,   293   33.171 to   From the south end of the
                      ``out_data``                          75.219      band, facing the tracker
                                                                        release beside the results
                                                                        macros
AXI address    East   ``axi_arvalid``,                66    102.195 to  2 um below the AXI data group,
                      ``axi_arready``,                      111.555     facing the miss unit
                      ``axi_araddr``, ``axi_arid``,
                      ``axi_arlen``, ``axi_arsize``,
                      ``axi_arburst``,
                      ``axi_arcache``,
                      ``axi_arprot``
AXI data       East   ``axi_rvalid``,                 137   113.715 to  Ending 2 um below the north
                      ``axi_rready``, ``axi_rdata``,        133.299     end of the band
                      ``axi_rid``, ``axi_rresp``,
                      ``axi_rlast``
Walk request   North  ``ptw_req_valid``,              66    151.968 to  With the walk responses,
                      ``ptw_req_ready``,                    161.328     centred over the walk cache,
                      ``ptw_req_data``                                  under which the miss unit sits
Walk response  North  ``ptw_rsp_valid``,              66    163.488 to  2 um east of the walk requests
                      ``ptw_rsp_ready``,                    172.848
                      ``ptw_rsp_data``
Page requests  North  ``pri_valid``, ``pri_ready``,   66    234.864 to  Centred on the pin edge of the
                      ``pri_data``                          244.224     page-request queue macro
=============  =====  ==============================  ====  ==========  ==============================

On the south edge the scan ports stand in chain order, ``scan_in[k]`` at a
quarter and ``scan_out[k]`` at three quarters of the k-th sixteenth of the
core width. ``clk`` is at the middle of the edge, with ``rst_n`` 2 um west
and ``scan_en`` 2 um east of it.

The east edge holds 496 pins, 71.4 um of the 104.3 um band at this pitch,
and the west edge 130 pins, 18.7 um of 93.0 um. Pins therefore keep the
three-track pitch everywhere, and the gap between the output and AXI
groups, 27 um, is left to the placer for the port registers. The floorplan
check fails when a bit is out of order, a pin of another group lies within
a group, a group is on another edge, two groups stand less than 1 um
apart, or a north group leaves the span that it faces.

10. RTL freeze
==============

The RTL was first frozen at commit 76b54ed, together with the outline of
section 9, after the whole sign-off run R09 found no miss in the RTL. A
later change to ``rtl/`` needs a reason from a sign-off report, a review
finding or a failing test, and is recorded with that reason in ``runs/``.

Two changes followed, both to the reissue offer of the tracker (section
4.7, runs/r13_bounds.rst). The bench's retry-order case, widened to three
waiting elements a stream, showed that the round robin served a few
streams again and again behind a full miss table, and commit c23df32 made
it follow the miss table's accepts. A surviving mutant then had the case
run in every tracker bank, where an offer picked before an accept was
served after it, and commit 1743341 gives such an offer up. The RTL is
frozen again at commit 1743341.

One later change touched an assertion alone. The IOTLB banks' check that a
result comes two edges after its lookup fired after resets of one to three
edges, because it compared across a reset edge that had cancelled the
lookup; commit 425533f restated it across a reset (runs/r22_short_reset.rst).
Synthesis of that RTL gives a netlist byte-identical to that of commit
1743341, so the logic is still the frozen one.
