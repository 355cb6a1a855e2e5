==================================
R08: mutant draw and its survivors
==================================

1. First draw
=============

The first draw of sign-off's mutant check on the passing bench caught 26 of
30 mutants over all modules and 17 of 20 in control logic, above the bars,
with seven survivors. Each got a directed bench case written from the
specification; the next draw caught 27 of 30 and 18 of 20.

Two former survivors are now caught: bit 5 of the context in the miss
unit's outcome (``test=context``, contexts that differ in one bit) and the
access kind of tracker entry stream 8, slot 2 (``test=perm``). Five still
survive, and are listed here as weaknesses of the bench:

==================================  ======================================================================
Survivor                            Why no port-level test sees it
==================================  ======================================================================
Expander pick count, bit 1          Only the order of some leaf reads changes, in the workload, walk,
                                    invalidate and mix runs; the workload stays at 3,977 and the hit
                                    latency at 9. A pick at 12 or 13 entries in use makes fewer
                                    translations, which the specification allows (at most LANES, and no
                                    more than the free entries), and a lone stream needs only about 9 to
                                    11 entries in flight to release one a cycle
Tracker reissue offer mask          Some outputs move by a cycle and some fetches change order (walk and
                                    backpressure runs). The specification sets no order and no progress
                                    bound for reissues, so this is a reordering that it allows
Miss verdict tree term              Changes which free miss-table entry, and so which AXI ID, a miss
                                    takes, and the order of fetches. The specification fixes the ID to the
                                    entry but not the choice of entry; per-stream limits and totals stay
                                    correct, also in the stream-pair case
Fill handshake, bank 1, stuck at 1  No port event differs in any of the twelve runs, compared with the
                                    model's port trace. The proof that it changes no output did not
                                    finish, so it stays a survivor
Fill handshake, bank 1, inverted    Some leaf reads and releases move one cycle later: done comes later,
                                    never early, so the fill-reaction and fill-scrub cases see nothing.
                                    The specification states no miss-latency bound to test against
==================================  ======================================================================

2. Second round
===============

A second round added three directed cases that check rules of the
specification which these mutants could break, and which pass on the RTL:

* ``test=replay``, fill reaction: twelve pages of one IOTLB bank wait on
  walks answered one a cycle, so their fills queue; another stream's
  element sent once the page's first element has left must hit, with no
  second walk or leaf read.
* ``test=replay``, fill scrub: the same pages with an invalidate waiting
  behind the walks and the page table changed before they are answered;
  after the invalidate-complete record every page must be walked again and
  return its new page number.
* ``test=missfull``, stream pairs: with 6 or 8 miss-table entries freed,
  two streams missing together never hold more than four entries each and
  end holding every free entry, up to eight.

The draw after this round still caught 27 of 30 and 18 of 20, with the same
five survivors, and one more control mutant was proved to change no output.
The cases stay in, because they test stated rules. They add about 2,700
cycles to the missfull and replay runs, and the twelve runs still take
about 6 s together. One weakness was found in an older case: the retry-order
case in ``test=missfull`` cannot fail on order, because each waiting stream
has only one element and leaves once served.

3. Bounds without contention
============================

The interface description now bounds an uncontended miss, the release of a
reissue after a success resolution and a lone stream's rate (section 9), and
``test=latency`` checks each bound (runs/r13_bounds.rst). The retry-order
case gives every waiting stream three elements. Two of the new checks fail
on the RTL and are listed in ``tb/pending``, and sign-off draws no mutant
while a run fails with no mutant on. The draw was therefore made on a copy
of the bench in which the reissue bound was 12, the RTL's figure, and the
retry-order check was off, with every other check as committed.

The draw caught 27 of 30 and 18 of 20, as before, in 998 s with two
threads. The same five mutants survive. Each was also run alone on
``test=latency``, which gave the figures below.

==================================  =====================================================================
Survivor                            Why the new cases do not see it
==================================  =====================================================================
Expander pick count, bit 1          A lone stream at one translation a cycle holds 9 to 11 entries, where
                                    the inverted bit never cuts a pick below what the release takes. The
                                    stream rate, the miss and reissue figures and the conflict figure
                                    (3,151) are those of the RTL
Tracker reissue offer mask          The reissue cases have one stream waiting at a time, so the offer
                                    never chooses between two streams. In the retry-order case the order
                                    of service is that of the RTL, 0 4 8 0 4 8 0 4 8 1 6 11. The conflict
                                    figure falls from 3,151 to 3,136, which has no target
Miss verdict tree term              Changes only which free entry, and so which AXI ID, a miss takes. The
                                    miss latency stays at 20 cycles beyond the link
Fill handshake, bank 1, stuck at 1  An uncontended miss still takes 20 cycles beyond the link. Only the
                                    conflict figure moves, to 3,136
Fill handshake, bank 1, inverted    The later done shows only where fills queue, and the bounds hold
                                    without contention. An uncontended miss still takes 20 cycles beyond
                                    the link, and the conflict figure moves to 3,136
==================================  =====================================================================

The retry-order case noted at the end of section 2 can now fail on its
order, and it fails on the RTL.

4. After the tracker changes
============================

Both checks of section 3 pass since the tracker changes of c23df32 and
1743341 (runs/r13_bounds.rst, sections 7 and 8), so the draw runs on the
committed bench again. On the RTL of 1743341, with the retry-order case in
all four tracker banks, it caught 27 of 30 and 18 of 20, with one more
control mutant proved to change no output (sign-off's bench, mutant and
coverage checks alone, 6 cores). Coverage is 99.4 % of lines and 99.1 %
of branches.

The survivors of the draw on c23df32 and their fate are given below.

==================================  =====================================================================
Mutant                              Result
==================================  =====================================================================
Round-robin base of tracker bank 2  Caught, since the retry-order case runs in every bank
never updated (survivor 91 on
c23df32)
Tracker offer pick, bit 2 of the    Survives, as it did before c23df32. It changes bit 10 of one step of
prefix OR of bank 1                 the lowest-stream pick in bank 1; which set of waiting streams would
                                    show it, and why no case makes that set, was not traced
Expander pick count, bit 1          Survives, for the reason of section 3
Miss verdict tree term              Survives, for the reason of section 3
Fill handshake, bank 1, stuck at 1  Survives, for the reason of section 3
Fill handshake, bank 1, inverted    Survives, for the reason of section 3
==================================  =====================================================================
