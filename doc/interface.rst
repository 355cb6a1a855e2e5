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
``axi_arcache``    out    4       Always 2 (normal, non-cacheable, non-bufferable)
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
Element ``i`` starts at IOVA ``base + i * stride`` modulo ``2**44``.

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
translations, the first ending at the boundary. Each translation holds one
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
status 3, lane 0, and every other field zero.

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
outstanding until a matching resolution arrives on the descriptor port.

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
holds the port and can deadlock against a resolution behind it. Packets of
the other three types need no credit.

9. Latency and throughput
=========================

The hit latency is counted in clock edges from the edge that loads a
descriptor into the port register to the edge that loads its first
translation into the output port register. With ``A`` the edge at which
``desc_valid`` and ``desc_ready`` are both high and ``B`` the first edge at
which ``out_valid`` of that translation is high, the latency is ``B - A -
1``. For an IOTLB hit without contention it is at most 10 cycles.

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

10. Reset
=========

``rst_n`` is captured in a port register and reaches the units two edges
later. While the block is in reset every valid and ready output is low. After
``rst_n`` rises, the IOTLB and the walk cache are cleared (256 cycles) before
``desc_ready`` rises. The descriptor interface is reset as a whole: the DMA's
credits and stream contexts share ``rst_n``, so after a reset the DMA reloads
the contexts and holds two credits a stream.

The walker and the interconnect run through a reset of the block alone. For
4,096 cycles after ``rst_n`` rises the block accepts and drops every walk
response and every AXI read response, and sends no walk request and no leaf
read. Lookups and hits go on meanwhile. The walker and the interconnect must
answer every request within 4,096 cycles of the first cycle in which it is
offered, so that a request held by a link isolator across a reset is also
answered inside the quiet period.

A request that the block offers on the AXI, walker or page-request port and
that is not yet accepted is withdrawn by a reset of the block. The chip must
place a link isolator, outside the block's reset, on each of these three
ports. It holds an offered request stable until it is accepted and discards
the response if it falls in the quiet period; the page-request isolator
simply completes the offered request.

11. Integration
===============

Every port is registered inside the block. The parent must give each
interface the budget below, measured from the block's clock arrival at its
port registers, which the block holds within 9.8 ps of their mean (run
R09). The budget is the time that the block's own logic and wires may take
between the pin and the port register, so the parent keeps the rest of the
period.

==============================  ========  ==========================
Ports                           Edge      Budget inside the block
==============================  ========  ==========================
``desc_*``                      West      530 ps
``out_*``                       East      590 ps
``axi_*``                       East      640 ps
``ptw_*``, ``pri_*``            North     640 ps
``rst_n``, ``scan_*``           South     640 ps
==============================  ========  ==========================

The block's clock tree starts at ``clk`` in the middle of the south edge.
Its mean arrival at the port registers is given below (run R09), and the
parent balances its own tree against it.

=======  ==============
Corner   Mean arrival
=======  ==============
SS       260.9 ps
TT       191.2 ps
FF       152.1 ps
=======  ==============

The inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and the outputs
with a 5 fF load. The timing views of the block leave the driver out, so
that the parent's own driver is counted once. ``make views`` writes the
views and ``doc/pin_order.csv`` gives every signal pin's edge, layer and
position. The block is fed from the chip's bump pads, 16 um square on a
40 um pitch centred on the die, through the M9 straps of its own grid.
