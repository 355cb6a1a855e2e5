=========================
Lusk-TBU design review
=========================

1. Result
=========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that they
worked through, with its severity, the fix that the specification now holds,
and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``). A second set of cases (S1 to S6) came later from a reading of
the plan and the requirements; each is entered where it held. S7 came from
the bench's retry-order case after the RTL freeze and changed the tracker
(specification, section 10). E1 to E3 come from a review of ECO 1 (release
1.2) by a reviewer who had no part in it and read the interface, the RTL
patch and the gate-level edits. E1 is the hazard that the change rests
on, which the reviewer worked through and found held; E2 and E3 are gaps
in the bench, and no fault was found in the design.

2. Findings
===========

The table lists every finding and where it is covered.

=====  ========  ==============================================  ==============================================  ==========================================
Case   Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
R1     high      Sixteen page-stride streams, all hits, each     The grant looks at the two oldest entries of    ``test=workload`` figure
                 lane waiting on its oldest entry: 2.62          each lane; the workload is fixed in the         ``translations_per_kcycle``
                 translations a cycle against a target of 3.     interface description before the RTL ran it.
R2     high      A replay and a hit of another stream write one  Lane i carries only slots with slot mod 4 = i;  ``test=replay``; tracker assertions of
                 tracker macro in one cycle and one result is    replays use their lane's completion slot        one write and one read a macro a cycle
                 lost.                                           (``replay_hold``); one release a bank a cycle.
R3     high      A full miss table holds a miss in a bank that   A miss that finds the table full, or its        ``test=missfull``
                 the fills need: deadlock, or a lost element.    stream at four entries, is rejected and
                                                                 retried from metadata.
R4     high      An invalidate leaves done entries of a blocked  Every done but unreleased entry returns to the  ``test=invalidate``
                 stream with the old physical page.              reissue state before the scrub.
R5     high      Responses from before a reset of the block      A 4,096-cycle quiet period drops every          ``test=reset``
                 alone match reused IDs after it.                response and sends no request.
R6     medium    A reset in mid-traffic loses the DMA's credits  The descriptor interface is reset as a whole;   ``test=reset``
                 and a stale resolution is taken for a new       resolutions must match stream, page and
                 fault.                                          generation.
R7     high      Static drop over 3% with one source a bump.     16 um pads at a 40 um pitch with sources over   Static drop at the first placement with a
                                                                 each pad, and a dense M8 and M9 mesh.           grid
R8     medium    Register-file macros faced the outline or a     Facing pairs across 14 um channels, R0 or MY    Floorplan check in CI (pin sides and
                 neighbour's back and did not fit.               only.                                           orientation); global-route overflow
R9     medium    Edge 2 (pick, slot select, add, split) took     Pick registered a cycle ahead, stride           Placed expander paths; ``test=latency``
                 about 1,320 ps against 1,176 ps.                multiples at decode, no stream picked twice
                                                                 in a row.
R10    medium    LANES other than 4 breaks the tracker banking.  LANES = 4 only; the top refuses other values.   Elaboration with LANES = 3 fails
S1     high      An old translation in the output register       An invalidate-complete record on lane 0,        ``test=invalidate``
                 leaves after the invalidate seems complete.     behind every picked translation; a page may be
                                                                 reused only after it.
S2     high      A permission fault on an IOTLB hit repeats      A permission failure on a hit is a miss; the    ``test=perm``
                 forever, because the reissue hits the old       walk is repeated and the fill overwrites the
                 entry.                                          way that holds the page.
S3     high      A failure resolution for page A also fails an   Only failed elements of the requested page and  ``test=faults``
                 element waiting on page B.                      context get the fault; the others are retried.
S4     medium    A read and a write merged on one page share     Each element is checked against its own access  ``test=perm``
                 one permission result.                          kind, at the bank result and at the replay.
S5     medium    A resolution from before a reset answers a new  Page requests carry the stream's generation;    ``test=reset``
                 request at the same page.                       a resolution must match it.
S6     medium    A reset of the block alone withdraws an         Link isolators outside the block's reset, on    ``test=reset`` (valid-stability
                 offered AXI, walker or page request.            the AXI, walker and page-request ports.         assertion at the isolators)
S7     medium    Behind a full miss table, reissues race for     The reissue round robin of each tracker bank    ``test=missfull`` (retry order and retry
                 each freed entry and the offer round robin      follows the miss table's accepts, and a held    rotation in every tracker bank)
                 moves on at every offer, so a few streams are   offer is given up at an accept.
                 served again and again.
E1     medium    The record reads ctx and all from the port      ``desc_ready`` stays low from the invalidate's  ``test=invalidate`` (three invalidates sent
                 register; a packet accepted before the record   acceptance until its record has transferred;    back to back); assertion
                 leaves would put its own bits in the record.    an assertion holds the register's packet type.  ``a_inval_target_held``
E2     medium    The record never passed the output skid or      None needed in the design; the bench holds      ``test=invalidate``, record behind the
                 waited in the read stage in any bench run, so   ``out_ready`` low across a whole invalidate     skid (added after release 1.2)
                 a record built only on the path into the        with two translations ahead of the record.
                 output register would pass.
E3     low       Invalidate packets in the bench have bits       None: the interface makes those bits zero, so   Not covered by the bench; equivalence of
                 125:9 at zero, so a record that copied more     the bench may not set them.                     the netlist with the patched RTL, whose
                 of the packet would pass.                                                                       record takes bits 8:0 alone
=====  ========  ==============================================  ==============================================  ==========================================
