=====================================
Lusk-TBU interface
=====================================

1. Overview
===========

The ``tbu`` block translates the element addresses of scatter-gather
descriptors from one cluster DMA. Descriptors and configuration packets
arrive on the descriptor port, translated elements leave on the output port
in stream order, and misses are resolved over the AXI4 read port and the
walker link. Faults leave the block as page requests. Every port is
synchronous to ``clk`` on its rising edge, and every port has a register on
it inside the block.

All valid/ready ports follow the AXI handshake rule. A transfer happens on a
rising edge at which both valid and ready are high. A source that raises
valid keeps valid and its data stable until the transfer. A source never
waits for ready before raising valid.

2. Ports
========

The block has the ports below. Widths are in bits.

=================  =====  ======  ====================================================
Port               Dir    Width   Function
=================  =====  ======  ====================================================
``clk``            in     1       Clock, 850 MHz
``rst_n``          in     1       Synchronous reset, active low
``desc_valid``     in     1       Descriptor port valid
``desc_ready``     out    1       Descriptor port ready
``desc_data``      in     128     Packet (section 3)
``out_valid``      out    4       One valid per output lane
``out_ready``      in     1       Output ready, common to the four lanes
``out_data``       out    288     Four 72-bit lanes, lane k at bits 72k+71 to 72k
``axi_arvalid``    out    1       AXI4 read address valid
``axi_arready``    in     1       AXI4 read address ready
``axi_araddr``     out    40      Leaf descriptor address
``axi_arid``       out    4       Miss-table entry
``axi_arlen``      out    8       Always 0 (one beat)
``axi_arsize``     out    3       Always 4 (16 bytes)
``axi_arburst``    out    2       Always 1 (INCR)
``axi_arcache``    out    4       Always 15 (normal, write-back, read and write allocate)
``axi_arprot``     out    3       Always 1 (privileged, secure, data)
``axi_rvalid``     in     1       AXI4 read data valid
``axi_rready``     out    1       AXI4 read data ready
``axi_rdata``      in     128     Read data
``axi_rid``        in     4       Read ID
``axi_rresp``      in     2       Read response
``axi_rlast``      in     1       Last beat, always 1 for this port
``ptw_req_valid``  out    1       Walk request valid
``ptw_req_ready``  in     1       Walk request ready
``ptw_req_data``   out    64      Walk request (section 6)
``ptw_rsp_valid``  in     1       Walk response valid
``ptw_rsp_ready``  out    1       Walk response ready
``ptw_rsp_data``   in     64      Walk response (section 6)
``pri_valid``      out    1       Page request valid
``pri_ready``      in     1       Page request ready
``pri_data``       out    64      Page request (section 7)
``scan_en``        in     1       Scan shift enable, 0 in functional operation
``scan_in``        in     16      Scan chain inputs
``scan_out``       out    16      Scan chain outputs
=================  =====  ======  ====================================================

Release 1.2 sets ``axi_arcache`` to 15, so that the system cache can hold
leaf descriptors. Releases 1.0 and 1.1 drive 2 (normal, non-cacheable,
non-bufferable). The other read attributes are unchanged.

3. Descriptor port packets
==========================

Bits 127 and 126 of ``desc_data`` give the packet type. Unused bits must be
zero and are ignored.

===========  ======  =====================================================
Type         Code    Function
===========  ======  =====================================================
Descriptor   0       A gather of ``count`` elements for one stream
Context      1       Loads the context of one stream
Resolution   2       Answers the outstanding page request of one stream
Invalidate   3       Removes translations of one context, or of all
===========  ======  =====================================================

3.1 Descriptor
--------------

A descriptor describes ``count`` elements of ``2**size`` bytes each.
Element ``i`` starts at IOVA ``base + i * stride``, and IOVAs wrap modulo
``2**44``.

===========  ==========  ====================================================
Field        Bits        Meaning
===========  ==========  ====================================================
``base``     43:0        IOVA of element 0
``stride``   75:44       Byte distance between elements, unsigned
``count``    91:76       Number of elements, 1 to 65,535; 0 is ignored
``size``     94:92       Element size as log2 of bytes, 0 to 6 (1 to 64 bytes)
``tag``      102:95      Returned with every translation of the descriptor
``stream``   125:122     Stream ID, 0 to 15
``type``     127:126     0
===========  ==========  ====================================================

An element whose bytes cross a 4 KiB page boundary is returned as two
translations, the first ending at the boundary. The second part of an
element that crosses ``2**44`` starts at IOVA 0. Each translation holds one
tracker entry. A descriptor takes the context of its stream that is in force
when the descriptor is accepted. A descriptor with ``count`` = 0 or ``size``
= 7 is accepted and dropped, returns no translation, and takes no credit.

3.2 Context load
----------------

A context load sets the context of one stream for the descriptors that are
accepted after it. Descriptors of the stream already accepted keep the
context they took.

===========  ==========  ====================================================
Field        Bits        Meaning
===========  ==========  ====================================================
``ctx``      7:0         Context ID
``write``    8           Access kind of the stream: 1 write, 0 read
``gen``      12:9        Generation, carried by page requests of the stream
``stream``   125:122     Stream ID
``type``     127:126     1
===========  ==========  ====================================================

After reset every stream has context 0, access kind read and generation 0.
After every reset of the block the DMA must load each stream's context, with
a new generation, before the stream's first descriptor, so that a resolution
from before the reset cannot match a new request (section 8.4).

3.3 Resolution
--------------

A resolution answers the outstanding page request of a stream. It matches
when the stream has an outstanding request with the same page and the same
generation. A resolution that matches nothing is dropped.

===========  ==========  ====================================================
Field        Bits        Meaning
===========  ==========  ====================================================
``vpn``      31:0        Page of the request (IOVA bits 43:12)
``success``  32          1: the page is now mapped; 0: the request failed
``gen``      36:33       Generation of the request
``stream``   125:122     Stream ID
``type``     127:126     2
===========  ==========  ====================================================

3.4 Invalidate
--------------

===========  ==========  ====================================================
Field        Bits        Meaning
===========  ==========  ====================================================
``ctx``      7:0         Context ID
``all``      8           1: every context; 0: only ``ctx``
``type``     127:126     3
===========  ==========  ====================================================

4. Output lanes
===============

Each of the four lanes of ``out_data`` carries one translation, or the
completion record of an invalidate. Lane ``k`` carries only tracker slots
with slot mod 4 = ``k``, so a lane never carries two translations of one
stream in one cycle. Within a stream, translations leave in element order,
and the two translations of a split element leave first part first. All
valid lanes of a cycle transfer together when ``out_ready`` is high.

============  ==========  ====================================================
Field         Bits        Meaning
============  ==========  ====================================================
``pa``        39:0        Physical address of the first byte
``stream``    43:40       Stream ID
``tag``       51:44       Tag of the descriptor
``status``    53:52       0 ok, 1 fault, 2 abort, 3 invalidate complete
``last``      54          Last translation of the descriptor (credit return)
``more``      55          First part of a split element; the second follows
``len``       62:56       Bytes of this translation, 1 to 64
``reserved``  71:63       Zero
============  ==========  ====================================================

A translation with status fault or abort carries ``pa`` = 0 and still
carries ``last``, ``more`` and ``len``. The invalidate-complete record has
status 3 and leaves on lane 0, with no other lane valid in its transfer. Its
``pa`` bits 7:0 hold the ``ctx`` and bit 8 the ``all`` of the invalidate
that it completes, exactly as the packet gave them, so ``ctx`` is returned
also when ``all`` is 1. Every other field is zero.

The record's ``ctx`` and ``all`` are release 1.2's behaviour. In releases
1.0 and 1.1 every field of the record but ``status`` is zero.

5. AXI4 read port
=================

A miss whose level-2 table pointer is in the walk cache fetches its leaf
descriptor with one single-beat read. The leaf descriptors of a level-2 table
are eight bytes each, indexed by VPN bits 8 to 0, and the read takes the
16-byte pair that holds the one needed.

* ``axi_araddr`` = {pointer, VPN[8:1], 4'b0000}, where the pointer is the
  28-bit physical page of the level-2 table.
* ``axi_arid`` is the miss-table entry, so up to 16 reads are outstanding
  and responses may return in any order.
* Bits 63 to 0 of ``axi_rdata`` hold the leaf of an even VPN, bits 127 to 64
  that of an odd one.
* ``axi_rresp`` other than OKAY (0) gives status abort to every element
  waiting on the miss, and raises no page request.

``axi_rready`` is high whenever the block is out of reset.

The walk cache holds level-2 pointers in two ways of 256 sets, indexed by
VPN bits 16 to 9 and tagged with the context and VPN bits 31 to 17. A walk
with status ok fills the LRU way of its set, even when the other way holds
the same table, and a lookup that finds the table in both ways takes way 0.
A hit points the set's LRU bit at the other way, unless a fill is written
in the same cycle, when only the fill's update is made.

5.1 Leaf descriptor
-------------------

============  ==========  ====================================================
Field         Bits        Meaning
============  ==========  ====================================================
``valid``     0           The page is mapped
``read``      1           Reads allowed
``write``     2           Writes allowed
``ppn``       39:12       Physical page number
============  ==========  ====================================================

Other bits are ignored. A leaf with ``valid`` = 0 is a translation fault.

6. Walker link
==============

A miss whose level-2 pointer is not in the walk cache sends a walk request to
the shared walker. The walker returns the leaf and the level-2 pointer, which
fills the walk cache.

The walk request has the fields below.

============  ==========  ====================================================
Field         Bits        Meaning
============  ==========  ====================================================
``vpn``       31:0        Page
``ctx``       39:32       Context ID
``id``        43:40       Miss-table entry
============  ==========  ====================================================

The walk response has the fields below.

============  ==========  ====================================================
Field         Bits        Meaning
============  ==========  ====================================================
``id``        3:0         Miss-table entry of the request
``status``    5:4         0 ok, 1 translation fault, 2 abort
``read``      6           Reads allowed (status ok)
``write``     7           Writes allowed (status ok)
``ppn``       35:8        Physical page number (status ok)
``table``     63:36       Physical page of the level-2 table (status ok)
============  ==========  ====================================================

Status abort is treated as an AXI error. ``ptw_rsp_ready`` is high whenever
the block is out of reset. Responses may return in any order.

7. Page requests
================

A translation fault or a permission fault raises one page request for the
stream, unless the stream already has one outstanding. The request stays
outstanding until a matching resolution arrives on the descriptor port,
whether or not it has left the page-request port by then.

Requests leave in the order in which they are queued, and the queue never
fills. A request that is resolved while it still waits in the queue is
overwritten by the stream's next request, which takes its place in the
order, if that request is raised before the read for the port takes the
word. A resolved request that is not overwritten is still sent, as is a
request that has already been read for the port, which is at most the one
in the port register and the one behind it. Such a request is sent with
the fields that it was raised with. Its resolution then matches nothing,
unless the stream's outstanding request has the same page and generation,
and is dropped (section 3.3). ``pri_ready`` may stay low for any time.

============  ==========  ====================================================
Field         Bits        Meaning
============  ==========  ====================================================
``vpn``       31:0        Faulting page
``ctx``       39:32       Context ID of the faulting element
``stream``    43:40       Stream ID
``gen``       47:44       Generation of the stream when the request was raised
``write``     48          Access kind of the faulting element
``reserved``  63:49       Zero
============  ==========  ====================================================

8. Rules where requests meet
============================

8.1 Order and merging
---------------------

The rules below settle each case where two requests can meet on one address
or resource.

============================================  ============================================================
Case                                          Outcome
============================================  ============================================================
Two lanes want one page in one cycle          One lookup answers both. Each element is checked against
                                              its own access kind.
A lookup and a fill in one IOTLB set          The order is free. The lookup sees the set before or after
                                              the fill, and both outcomes are correct translations.
A fill of a page already present              The fill overwrites the way that holds the page, so a page
                                              is never held twice in one set.
Misses to one page                            They merge into one miss-table entry. Each waiting element
                                              is checked against its own access kind when the entry ends.
A read and a write miss merged, leaf read     The read is released ok, the write fails and raises a page
only                                          request of its own stream.
A permission failure on an IOTLB hit          Taken as a miss. The walk is repeated and its fill replaces
                                              the way, so a widened permission is seen.
Context load behind descriptors of its        Descriptors already accepted keep their context; later ones
stream                                        take the new one.
Resolution against reissued elements and      Reissued elements keep their place in the stream order and
new descriptors                               leave before any element of a later descriptor.
Retried misses of several streams against     Each tracker bank serves its waiting streams round robin: a
freed miss-table entries                      freed entry goes to the next stream, after the one whose miss
                                              the miss table last accepted in the bank, that has an element
                                              waiting there. The bank picks that stream when it holds no
                                              reissue offer and again at every accept in the bank, where a
                                              merge counts as an accept. An element whose reissue is on its
                                              way to the miss table is not waiting until it is rejected.
                                              Within a stream the lowest slot goes first. The order between
                                              tracker banks is free. A bank has at most one reissue taken
                                              every two cycles. A reissue whose lookup is granted at once
                                              reaches the miss verdict six cycles after it is taken, later
                                              if its lane waits at the grant. The tracker takes the verdict
                                              one edge later, and an element rejected there waits again
                                              from that edge.
Invalidate against walks and fills            Walks and fills in flight finish first; the scrub follows.
Invalidate against done entries               Every done but unreleased entry is looked up again after the
                                              scrub, so it leaves with a translation from after the
                                              invalidate.
Reset against outstanding responses           Responses in the quiet period are dropped (section 10).
============================================  ============================================================

8.2 Faults and resolutions
--------------------------

A stream stops releasing at its first failed element, and other streams go
on. Elements of the stream behind the failed one may still be translated and
wait, done, for their turn. A success resolution reissues every failed
element of the stream from its metadata, in stream order. A failure
resolution releases, with status fault, each failed element whose page and
context equal those of the request, and reissues every other failed element
of the stream, which may raise a request of its own.

8.3 Invalidate
--------------

An invalidate stops the descriptor port, lets lookups and walks in flight
finish, returns every done but unreleased entry to the reissue state, clears
the IOTLB and the walk cache (256 cycles), and then places the
invalidate-complete record on output lane 0, behind every translation
already picked for release. The descriptor port accepts again after the
record has been transferred. A physical page may be reused only after the
record. An invalidate of one context clears translations of every context,
which is allowed because the entries of other contexts are looked up again.

8.4 Descriptor credits
----------------------

The DMA holds two descriptor credits a stream, and a descriptor takes one,
unless it is one that the block drops (section 3.1).
The credit returns with the translation that carries ``last``. The DMA must
not send a descriptor for a stream without a credit, because that descriptor
holds the port and can deadlock against a resolution behind it. A
descriptor that the block drops does not hold the port and needs no credit,
and neither do packets of the other three types.

9. Latency and throughput
=========================

9.1 Hit latency
---------------

The hit latency is counted in clock edges from the edge that loads a
descriptor into the port register to the edge that loads its first
translation into the output port register. With ``A`` the edge at which
``desc_valid`` and ``desc_ready`` are both high and ``B`` the first edge at
which ``out_valid`` of that translation is high, the latency is ``B - A -
1``. For an IOTLB hit without contention it is at most 10 cycles: the nine
edges of the pipeline in the specification (section 3) and one edge kept for
a bus station.

9.2 Bounds without contention
-----------------------------

The bounds below hold with no other traffic, ``out_ready`` high and the link
ready. Each is counted like the hit latency and is the edge count derived in
sections 9.3 to 9.5 plus the station edge of section 9.1, because every path
shares the hit path from the lane request register to the output register.
A miss is counted less the response time of its link, ``R - Q``, where ``Q``
is the edge at which the walk request or leaf read transfers and ``R`` the
edge at which its response transfers.

The bounds and the bench cases that check them are listed below.

===========================================  ===========================  ==========================
Case                                         Bound                        Bench case
===========================================  ===========================  ==========================
Miss that hits the walk cache (leaf read)    22 cycles beyond ``R - Q``   miss latency
Miss that misses the walk cache (walk)       22 cycles beyond ``R - Q``   miss latency
Success resolution, page in the IOTLB        12 cycles to the release     reissue release
Success resolution, page fetched again       24 cycles beyond ``R - Q``   reissue release
Lone stream on IOTLB hits                    One translation a cycle      stream rate
===========================================  ===========================  ==========================

A resolution is counted from the edge at which it is accepted to the edge
at which the reissued element is first valid on the output port. The cases
run in ``test=latency``.

9.3 Miss latency
----------------

The edges of a miss are given below, from the edge ``A`` = 0 that accepts
the descriptor. Each step that the specification names (sections 4.4 to 4.7)
takes one edge, and a macro read takes two, as in an IOTLB bank.

================  ================================================================
Edge              Step
================  ================================================================
0 to 6            Hit path to the completion register, with ``hit`` low
7                 Verdict, and the miss-table entry opens
8                 The walk-cache macros capture the set
9                 Tag compare, and the entry waits for its leaf read or walk
10                Request port register (``axi_arvalid`` or ``ptw_req_valid``)
11                Request transfers (``Q``)
R                 Response transfers into its port register
R + 1             Outcome written into the entry
R + 2             The IOTLB bank takes the fill and lowers ``lookup_ready``
R + 4 to R + 6    The fill reads, compares and writes the set
R + 6             ``done`` announced
R + 7             Tracker entry from WAIT to REPLAY
R + 8             Results macro written, entry DONE
R + 9             Head check, release pick
R + 10            Output port register
================  ================================================================

The latency is therefore ``R + 10 = (R - Q) + 21``. A walk and a leaf read
take the same edges, and the walk-cache fill of a walk runs beside the IOTLB
fill, so both bounds are 21 plus the station edge, 22 cycles.

9.4 Reissue after a resolution
------------------------------

The resolution is accepted at edge 0. At edge 1 the tracker takes it and the
failed entry goes from FAILED to RETRY, as a descriptor reaches the expander
one edge after its acceptance. At edge 2 the entry is loaded into the
tracker bank's offer register (specification, section 4.7). At edge 3 the
expander takes the reissue and its metadata macro captures the address, and
at edge 4 the reissue is in the lane request register, which is edge 2 of
the hit path, so the output port register is loaded at edge 11. With the
station edge the bound is 12 cycles. A reissue whose page is no longer in
the IOTLB completes at edge 8 with ``hit`` low and then follows section 9.3
one edge later, which gives 24 cycles beyond ``R - Q``.

9.5 Lone stream rate
--------------------

A stream alone on IOTLB hits releases one translation a cycle, 1,000 per
1,000 cycles, both for 8-byte elements a page apart and for aligned 64-byte
elements, which carry 64 bytes a cycle. The release sets the bound, because
the stream's head lies in one tracker bank, which releases one entry of the
stream a cycle. The other stages are faster. The expander picks the stream
every other cycle and makes up to four translations a pick. Four
consecutive pages lie in four IOTLB banks, and elements of one page share
one lookup, so the grant never holds a lane of the stream. An entry is held
from its pick (edge 1) to the release pick (edge 8) and one more edge until
the count falls, nine cycles, which the 16 entries of the stream cover. The
translations of a lone stream therefore leave in consecutive cycles from
its first. The bench sends a lone stream 256 elements in two descriptors and
requires them to leave in 256 consecutive cycles.

9.6 Sustained workload
----------------------

The sustained workload measures translations per 1,000 cycles with
``out_ready`` held high and every stream busy. It is fixed as follows.

* All 16 streams, each with two descriptors outstanding at all times.
* Streams 0 to 9 gather 8-byte elements with a stride of 4,096 bytes, so
  every element starts a page of its own. Streams 10 to 15 gather 64-byte
  elements with a stride of 64 bytes.
* Each descriptor holds 64 elements. Stream ``s`` of the first group covers
  its own 128 pages, at VPN ``128 * s``. Stream ``s`` of the second group
  covers two pages at VPN ``1536 + 2 * (s - 10)``. A pass is two
  descriptors a stream, 128 elements.
* A warm-up pass fills the IOTLB and is drained, every one of its
  translations transferred, before the measurement starts, so the measured
  traffic is hit-only. The measurement covers four further passes over the
  same pages, from the acceptance of their first descriptor to the transfer
  of their last translation.

Every stream gives the same number of elements, and 1,292 of each 2,048 (63%)
start a page of their own. The pages fit the IOTLB with at most two in a set. The figure must be at
least 3,000.

9.7 Bank conflicts
------------------

A short run characterises the grant when the four translations of a pick
want one or two IOTLB banks. It has no target. Streams 0 to 3 gather 8-byte
elements 16 KiB apart, so that a pick's four pages lie in one bank, and
streams 4 to 7 gather 8-byte elements 8 KiB apart, two banks a pick. Streams
8 to 15 gather 64-byte elements 64 bytes apart, as in the workload. Every
stream is in context 2 and sends two descriptors of 32 elements a pass.
Descriptor ``h`` (0 or 1) of stream ``s`` starts as given below, and the
pages lie in sets of their own.

=========  =========================================================
Streams    First element of descriptor ``h``
=========  =========================================================
0 to 3     Byte 0 of VPN ``0x30000 + 1024 * s + 128 * h``
4 to 7     Byte 0 of VPN ``0x30100 + 1152 * (s - 4) + 64 * h``
8 to 15    Byte ``2048 * h`` of VPN ``0x30300 + 5 * (s - 8)``
=========  =========================================================

Each pass is queued as descriptor 0 of streams 0 to 15 in stream order,
then descriptor 1 of the same streams. A descriptor waits for a credit of its
own stream, and descriptors of other streams pass it. A warm-up pass fills
the IOTLB and is drained, and the two measured passes are then queued
together and measured as the workload is. The run gives 3,256 translations
per 1,000 cycles (``test=latency``, figure
``conflict_translations_per_kcycle``).

10. Reset
=========

``rst_n`` is synchronous. It is captured in a port register, passes a
second register, one copy a unit, and reaches the units two edges after
the block samples it. It must be low at three or more consecutive rising
edges of ``clk``. Counting the first rising edge at which ``rst_n`` is low
as edge 1, a reset of *k* edges reaches the units at edges 3 to *k* + 2,
and every valid and ready output is low at edges 4 to *k* + 3. At edges 1
to 3 the outputs can still hold their values from before the reset, but
with three or more low edges that is never at an edge at which ``rst_n`` is
high, so the DMA, which shares ``rst_n``, sees only outputs from after the
reset. A reset of one or two edges still reaches every unit for as many
edges, but the outputs from before it show at the first two or one edges at
which ``rst_n`` is high again, where a packet that the DMA offers on a high
``desc_ready`` is lost and a translation or link request from before the
reset can still be taken. After ``rst_n`` rises,
the IOTLB and the walk cache are cleared (256 cycles) before ``desc_ready``
rises. The descriptor interface is reset as a whole: the DMA's credits and
stream contexts share ``rst_n``, so after a reset the DMA reloads the
contexts and holds two credits a stream.

The walker and the interconnect run through a reset of the block alone. For
4,096 cycles after ``rst_n`` rises the block accepts and drops every walk
response and every AXI read response, and sends no walk request and no leaf
read. Lookups and hits go on meanwhile. With the edges counted as above,
the first walk request or leaf read of the misses that waited is offered at
edge *k* + 4,102. The walker and the interconnect must answer every request
within 4,096 cycles of the first cycle in which it is offered, so that a
request held by a link isolator across a reset is also answered inside the
quiet period.

A request that the block offers on the AXI, walker or page-request port and
that is not yet accepted is withdrawn by a reset of the block. The chip must
place a link isolator, outside the block's reset, on each of these three
ports. It holds an offered request stable until it is accepted and discards
the response if it falls in the quiet period; the page-request isolator
simply completes the offered request.

11. Integration
===============

Every port is registered inside the block. The figures of this section come
from ``make views`` and its checks on the 850 MHz final layout of run R30
(pin plan of the specification, section 9.1, and the bus plan). They are timed with
extracted parasitics, 5 % derates and the uncertainties of
``constraints/tbu.sdc``, each gate's inputs one by one as OpenSTA times them.

11.1 Clock arrival
------------------

The block's clock tree starts at ``clk`` in the middle of the south edge.
The port budgets count from the clock's arrival at a reference register,
the register nearest the mean arrival at the block's registers, and the
parent balances its own tree against that arrival. Arrivals are given below
from the clock edge at the driver of ``clk`` (``BUFx2_ASAP7_75t_R``), whose
own delay is listed apart, because a timing view counts from the ``clk``
pin.

=======  ============  =================  =================  ===================================
Corner   Mean arrival  Reference, early   Reference, late    Driver to the ``clk`` pin
=======  ============  =================  =================  ===================================
SS       270.5 ps      250.1 ps           291.0 ps           11.4 ps early, 14.3 ps late
FF       160.2 ps      147.1 ps           173.4 ps           5.4 ps early, 6.6 ps late
=======  ============  =================  =================  ===================================

The reference is ``u_xbar.g_queue[1].u_queue.g_slot[0].entry[35]`` at SS
and ``u_expander.g_stream[8].g_slot[0].progress[11]`` at FF. Early and late arrivals differ by the
derates on the tree.

11.2 Port budgets
-----------------

The constraints give each interface an external delay, which is the time
that the parent may use outside the block, counted from the reference
arrival. An input may reach its pin up to the external delay after the
late reference arrival, and an output must be ready at its pin the external
delay before the next early reference arrival. The minimum external delay
is 0 on every port. What is left of the period after the external delay and
the 35 ps setup uncertainty is the block's own time between the pin and its
port register, so on ``desc_*`` the block is closed with up to
1,176 - 530 - 35 = 611 ps inside.

The table gives the external delay and the time inside for each interface,
with the time that its worst path takes inside and the setup slack left,
both at SS and FF (``make port-budgets``). The time used includes the port
register's setup time and the offset of its clock from the reference.

==============  =====  ===  ========  ======  =========  =========  =========  =========
Ports           Edge   Dir  External  Inside  Used, SS   Slack, SS  Used, FF   Slack, FF
==============  =====  ===  ========  ======  =========  =========  =========  =========
``desc_*``      West   in   530 ps    611 ps  521.5 ps   +89.5 ps   281.0 ps   +330.0 ps
``desc_*``      West   out  530 ps    611 ps  394.2 ps   +216.8 ps  198.4 ps   +412.6 ps
``out_*``       East   in   590 ps    551 ps  420.4 ps   +130.6 ps  224.2 ps   +326.8 ps
``out_*``       East   out  590 ps    551 ps  309.3 ps   +241.7 ps  144.8 ps   +406.2 ps
``axi_*``       East   in   640 ps    501 ps  353.6 ps   +147.4 ps  197.6 ps   +303.4 ps
``axi_*``       East   out  640 ps    501 ps  332.1 ps   +168.9 ps  159.3 ps   +341.7 ps
``ptw_*``       North  in   640 ps    501 ps  398.1 ps   +102.9 ps  212.1 ps   +288.9 ps
``ptw_*``       North  out  640 ps    501 ps  309.8 ps   +191.2 ps  148.8 ps   +352.2 ps
``pri_*``       North  in   640 ps    501 ps  370.0 ps   +131.0 ps  188.7 ps   +312.3 ps
``pri_*``       North  out  640 ps    501 ps  229.3 ps   +271.7 ps  113.3 ps   +387.7 ps
``rst_n``       South  in   640 ps    501 ps  216.0 ps   +285.0 ps  105.9 ps   +395.1 ps
``scan_*``      South  in   640 ps    501 ps  299.9 ps   +201.1 ps  142.7 ps   +358.3 ps
``scan_*``      South  out  640 ps    501 ps  290.9 ps   +210.1 ps  143.7 ps   +357.3 ps
==============  =====  ===  ========  ======  =========  =========  =========  =========

The worst hold slack at the ports, with the external delay at 0, is
+25.8 ps at SS on the walker link's inputs and +5.9 ps at FF on the
descriptor inputs.
The output figures above include the reconvergence credit that the timer
gives between the launching register and the reference register. A parent
that times the block from the hand-off constraints (section 11.4) gets no
such credit and reads the output slacks 6 to 21 ps lower. The worst hold
slack in sign-off is +6.3 ps at FF, from ``desc_data[22]`` at its minimum
external delay of 0, so a parent that times the block flat has little hold
margin there for its own effects.

11.3 Timing views
-----------------

The timing views ``tbu_slow.lib`` and ``tbu_fast.lib`` count every arc from
the ``clk`` pin. Let A be the reference arrival less the driver's delay of
section 11.1, late or early, T the period, U the setup or hold uncertainty
and E the external delay of the port. The parent's register that launches
an input or captures an output is clocked at the reference arrival, so the
views leave each port its budget when the inequalities below hold. The
setup and hold arcs of the views already carry the derates. The
clock-to-output arcs do not, so they are scaled by the late (1.05) and
early (0.95) cell derate of the constraints, as the parent's timer will do.

::

   input setup      setup arc                  <=  T - U(setup) - A(late) - E(max)
   input hold       hold arc                   <=  A(early) + E(min) - U(hold)
   output, latest   1.05 x clock-to-output     <=  T - U(setup) + A(early) - E(max)
   output, earliest 0.95 x clock-to-output     >=  A(late) + U(hold) - E(min)

The tables are read at the slews that the closing driver gives at each pin
and at the 5 fF load. ``make liberty-check`` applies them to every pin with
an arc to the clock. The smallest margins are listed below; every
interface passes at both corners.

================  ============================  ============================
Check             SS view                       FF view
================  ============================  ============================
Input setup       +95.6 ps, ``desc_data``       +292.7 ps, ``ptw_req_ready``
Input hold        +25.7 ps, ``ptw_rsp_data``    +6.8 ps, ``desc_data``
Output, latest    +155.3 ps, ``axi_arvalid``    +337.2 ps, ``axi_arvalid``
Output, earliest  +74.4 ps, ``out_data``        +26.0 ps, ``out_data``
================  ============================  ============================

The 107 pins without an arc are the constant AXI attributes, the unread
input bits of section 5.1 and section 3, ``axi_rlast``, and ``scan_en``,
which the functional mode holds at 0. The check first runs the SS view
against figures in which the external delay of the ``desc_*`` inputs is
raised to 700 ps, and must fail there. It does, by -74.5 ps on
``desc_data[124]``.

``scan_en`` drives the scan multiplexer of every flip-flop and the test
enable of every clock gate, 16,017 pins, and is timed in the shift mode,
which the views leave out. The parent must drive it from a register of
``clk`` so that it changes at most 3 ns after the reference arrival of
section 11.1 (its external delay in shift) and not before that arrival,
and must leave one 10 ns shift cycle between the last shift edge and the
capture edge for it to settle. With that, the block's own paths leave the
margins below (``make scan-enable``, which times the routed netlist in
OpenSTA one corner at a time). Sign-off's slack check times the same
paths.

=======  ====================  ===============  ====================  ===============
Grade    Setup, SS             Hold, SS         Setup, FF             Hold, FF
=======  ====================  ===============  ====================  ===============
850 MHz  +6,519.9 ps           +50.8 ps         +6,727.6 ps           +31.0 ps
950 MHz  +6,603.7 ps           +64.6 ps         +6,755.2 ps           +38.3 ps
=======  ====================  ===============  ====================  ===============

11.4 Hand-off constraints
-------------------------

``tbu_ss.sdc`` and ``tbu_ff.sdc`` need no other file. Each holds the clock,
its uncertainties, the derates, the case analysis of the functional mode,
the closing drivers and loads, and every port delay as a plain value that
adds the reference arrival of its corner to the external delay. Input
delays add the late arrival to the maximum and the early one to the
minimum. Output delays subtract the early arrival from the maximum and the
late one from the minimum. A parent that times the block with its own
drivers leaves out the ``set_driving_cell`` lines.

``make handoff-check`` reads each file in a bare OpenSTA session with the
hand-off netlist, the parasitics and the kit's Liberty, and compares the
figures with those of the layout session. It passes when ``check_setup``
finds nothing unconstrained, the worst setup and hold slack and the worst
slack from the inputs of each interface lie within 1 ps of the layout's,
and no output reads more than 1 ps better. The results are given below.

=======  ====================  ====================  ==============  ===================
Corner   Worst setup slack     Worst hold slack      Inputs, worst   Outputs, lower by
         (layout / parent)     (layout / parent)     difference
=======  ====================  ====================  ==============  ===================
SS       +48.71 / +48.78 ps    +25.83 / +25.85 ps    0.19 ps         11.3 to 21.2 ps
FF       +288.93 / +289.00 ps  +5.93 / +5.97 ps      0.08 ps         5.7 to 9.2 ps
=======  ====================  ====================  ==============  ===================

The check first runs on the SS file without the output delays of the walker
requests and must fail there, and it does: ``check_setup`` reports the
walker-request outputs without a delay (134 lines in R30).

11.5 Links and reset
--------------------

The parent places a link isolator outside the block's reset on the AXI,
walker and page-request ports, and its walker and interconnect answer
every request within the quiet period, as section 10 requires. ``rst_n``
is synchronous and has its own port register, so the parent drives it from
a register of ``clk`` within the budget of the south edge. The DMA shares
the block's reset and reloads the stream contexts after it (section 3.2).

11.6 Pin order
--------------

Each edge has a file of its own, written from the final layout by
``make views`` and committed under ``doc/``, where sign-off holds it equal
to the built one. Every file lists the pins in the reading order of the
neighbour on that edge, with columns ``order``, ``port``, ``bit``,
``direction``, ``layer`` and ``position_um``, the pin centre's distance
along the edge from the block's south-west corner.

============================  =====  ================================  ==============  ====
File                          Edge   Neighbour                         Order           Pins
============================  =====  ================================  ==============  ====
``doc/tbu_pins_west.csv``     West   Cluster DMA (``desc_*``)          South to north  130
``doc/tbu_pins_east.csv``     East   Interconnect (``out_*``,          South to north  496
                                     ``axi_*``)
``doc/tbu_pins_north.csv``    North  Walker link and page requests     West to east    198
``doc/tbu_pins_south.csv``    South  Clock, reset and scan             West to east    35
============================  =====  ================================  ==============  ====

11.7 Views
----------

``make views`` collects the views below in ``build/views/tbu``. Each
timing file is written in a layout session with only its corner loaded.

====================  ======  ======================================  ==========================================
File                  Corner  Content                                 Left out
====================  ======  ======================================  ==========================================
``tbu.gds``           all     Layout merged with the cells' GDS       The memories' own layout, which the kit
                                                                      does not have
``tbu.lef``           all     Abstract: outline, pins, obstructions   Wiring inside the block
``tbu_slow.lib``      SS      Timing model, functional mode           Driver of the inputs, derate of the
                                                                      clock-to-output arcs, scan shift, power
``tbu_fast.lib``      FF      Timing model, functional mode           As for SS
``tbu.v``             all     Netlist                                 Taps and fill
``tbu.spef``          SS, FF  Parasitics, one extraction for both
``tbu_ss.sdc``        SS      Self-contained constraints              Scan shift mode
``tbu_ff.sdc``        FF      Self-contained constraints              Scan shift mode
``tbu_pins_*.csv``    all     Pin order of each edge
====================  ======  ======================================  ==========================================

The inputs were closed with a ``BUFx2_ASAP7_75t_R`` driver and the outputs
with a 5 fF load. The block is fed from the chip's bump pads, 16 um square
on a 40 um pitch centred on the die, through the M9 straps of its own grid.
