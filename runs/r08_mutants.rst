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

5. Survivors of 1743341 traced
==============================

Each survivor of section 4 was traced to the expression that it changes in
the netlist of the draw, and each mutation was then applied by hand to a
scratch copy of the RTL, which ran all twelve bench runs. Two of them break
a stated rule in a situation that no case built, and now have cases. Three
change only when something happens, in ways that no stated rule or bound
constrains, and still survive.

5.1 Tracker offer pick (mutant 6)
---------------------------------

The mutant holds bit 10 of ``below << 8`` at 0 in the last step of the
prefix OR of ``lowest16`` (``rtl/tbu_tracker.sv``, line 85). It sits in the
pick that tracker bank 1 makes when no waiting stream lies above the last
accepted one, so that the round robin wraps. Stream 10 is then no longer
masked by streams 0 and 1. With stream 0 or 1 and stream 10 waiting, and
none of streams 2 to 9, the pick has two bits set. ``encode16`` ORs their
numbers (0 and 10 give 10, 1 and 10 give 11), and the row is the first of
either stream, so stream 10 is served out of turn, or an entry of stream 11
or one not in RETRY is reissued. That breaks the order of interface section
8.1. The retry-order case never builds the set, because at every wrapped
pick some of streams 2 to 9 are still waiting.

The retry-rotation case of ``test=missfull`` waits with streams 0 and 10 in
each tracker bank and has stream 11 merge into a filler's entry before a
free, so that the pick wraps over exactly these two streams. On the mutant
it fails in bank 1. The line below is from a run with the RTL's assertions
off, as the draw simulates; with them on, the tracker's assertion on a
verdict for an entry not in MISS fires first.

.. code-block:: text

   BENCH FAIL: cycle 27565: retry rotation: free 2 in tracker bank 1 served 0 elements, last of stream -1, expected one of stream 0 after the merge of stream 11; served 10 -1

5.2 Miss verdict tree term (mutant 12)
--------------------------------------

The mutant sits in the count of the entries that a missing stream holds,
for lane 2 alone (``held[2]``, ``rtl/tbu_miss_verdict.sv``, line 114).
Where the tree joins entries 8 to 11 with entries 12 to 15, the term for
two in the first half and one in the second becomes one in the second
alone. A stream that holds an entry in 12 to 15 then counts at least three,
and at least four if it also holds one in 0 to 7. Its miss on lane 2 is
then rejected while it holds fewer than four entries and an entry is free,
and every retry is rejected again while those entries stay held. That
breaks the stream limit of the specification, section 4.6, under which a
miss takes a free entry while its stream holds fewer than four. The tables
of sections 1 and 3 took the mutant for a change of the chosen entry,
which it is not. The stream-limit and stream-pairs cases send a stream's misses to four
IOTLB banks in one pick, so that they reach the verdict together while the
stream still holds nothing.

The scattered-entries case of ``test=replay`` frees entries at both ends of
the table (``0xE001`` and ``0x8007``) and has one stream miss on a page for
each, all in one IOTLB bank, so that its misses reach the verdict one at a
time. Each pattern runs with the first miss on each lane. The mutant leaves
the stream one entry short in three of the eight rounds.

.. code-block:: text

   BENCH FAIL: cycle 11004: scattered entries: stream 12 with entries 0xe001 free and its first miss on lane 0 took 3 entries, expected 4
   BENCH FAIL: cycle 11910: scattered entries: stream 14 with entries 0xe001 free and its first miss on lane 2 took 3 entries, expected 4
   BENCH FAIL: cycle 12363: scattered entries: stream 15 with entries 0xe001 free and its first miss on lane 3 took 3 entries, expected 4

5.3 Expander pick count (mutant 4)
----------------------------------

When stream 2 is picked, the mutant inverts bit 1 of the count that limits
the expansion (``rtl/tbu_expander.sv``, line 281), so the pick sees the
count ORed with 2. The count register itself stays right. Only a pick at 12
or 13 entries in use changes, which reads 14 or 15 and makes up to two or
one translation instead of four or three. The order of the translations,
their lanes and their results stay the same, and only the cycle in which
some are made moves.

Without contention a lone stream never reaches 12 entries: an entry is held
nine cycles from its pick until the count falls, and the stream is picked
every other cycle, so it holds at most 11 (section 3). The first
translation of a descriptor is the first of its pick and is never cut, so
the hit and miss latencies keep their bounds. With contention, such as a
stalled head or ``out_ready`` low, the stream can reach 12 or 13, where no
bound is stated, and even then the 12 entries left in flight cover the nine
cycles for which an entry is held, so the release rate stays at one a
cycle. The specification (section 4.3) bounds a pick from above and stops
it at the first translation that cannot go, which shows only inside the
expander. The mutant breaks no rule or bound that the ports can show, and
it survives.

5.4 Fill handshake of bank 1, stuck at 1 (mutant 93)
----------------------------------------------------

The mutant sits in ``entry_filled`` of miss-table entry 14 alone
(``rtl/tbu_miss.sv``, line 646), where bank 1's ``fill_valid`` is taken as
1. Entry 14 then counts as filled whenever IOTLB bank 1 is ready and its
last fill came from entry 14. That matters only while entry 14 waits in
FILLING for another bank that is still busy with the fill before it. The
fill pick grants an entry only when its bank's fill register is empty, so
the wait is at most three cycles (the bank's wait, read and compare
cycles), and ``done`` comes at most three cycles before the bank takes the
fill. The page's first element leaves four edges after ``done`` (interface
section 9.3), and an element accepted after that reads the set at least
four edges later still, well after the fill is written. Only a lookup
already in flight can meet the missing fill, and the order of a lookup and
a fill in one set is free (section 8.1). An invalidate waits until every
entry is free, which comes after the bank has taken the fill, so its scrub
still follows the fill. No port event breaks a stated rule, so the mutant
survives. The fill-reaction case cannot see it, for the same reason.

5.5 Fill handshake, inverted (mutant 101)
-----------------------------------------

The netlist of the draw shows this mutant in bank 0, not in bank 1 as the
tables above name it, and in ``entry_filled`` of entry 9 alone, where the
term reads ``!(fill_valid[0] && fill_ready[0]) && fill_entry[0] == 9``.
When entry 9 fills bank 0 and the bank takes the fill at once, the term is
false at the take and true one cycle later, so ``done`` comes one edge
late. A miss through entry 9 would then take one cycle more than the RTL's
20 beyond ``R - Q``, within the bound of 22, and a reissue that misses
would take 24, at its bound of 24. When entry 9 waits for a busy bank, with
bank 0's last fill or its own waiting fill from entry 9, ``done`` comes up
to three cycles early, which no port event can see, as for mutant 93.
Neither breaks a stated rule or bound, so the mutant survives.

5.6 Order at a freed entry
--------------------------

A first version of the retry-rotation case freed six entries and had the
merges before the first two only. On the RTL it served streams 10, 0, 10
and then 10 again, where interface section 8.1 as then written asked for
stream 0. After the accept of a reissue, the bank picked its next offer
while the other reissues of that free were still on their way to the miss
table, and the first of them to come back rejected was the one of stream
10. The tracker does what the specification says (section 4.7), where the
offer is picked over the streams with an entry in RETRY. Interface section
8.1 now says when a bank picks its offer and that a reissue on its way is
not waiting, and the case puts a merge before every free, so that no
reissue is on its way when the bank picks.

.. code-block:: text

   BENCH FAIL: cycle 25861: retry rotation: free 4 in tracker bank 0 served 1 elements, last of stream 10, expected one of stream 0 after stream 10; served 10 0 10 10

The same case separates the tracker of c23df32 from that of 1743341, as
runs/r13_bounds.rst, section 8, asked. With the tracker of c23df32 it fails
at the first free in all four banks, because the offer of stream 0 picked
before the merge of stream 5 is still served after it.

.. code-block:: text

   BENCH FAIL: cycle 25687: retry rotation: free 1 in tracker bank 0 served 1 elements, last of stream 0, expected one of stream 10 after the merge of stream 5; served 0

``make bench-cases`` runs both new cases on bad RTL and requires their
failures: the tracker of c23df32 (``tests/cases/tracker_offer_kept.sed``)
and a verdict that counts a stream one entry high on lane 2 when it holds
entries at both ends of the table
(``tests/cases/verdict_ends_counted.sed``).

5.7 Draw after the new cases
----------------------------

Sign-off's lock, design, bench, coverage and mutant checks were run alone
on commit e25bc0a with four threads, in 910 s, while other work loaded the
machine. The results are given below.

=============================  =====================  =====================
Figure                         Before (1743341)       After
=============================  =====================  =====================
Mutants caught, all            27 of 30               29 of 30
Mutants caught, control        18 of 20               18 of 20
Proved to change no output     1                      1
Lines covered                  99.4 %                 99.4 %
Branches covered               99.1 %                 99.1 %
Bench runs                     12 of 12 pass          12 of 12 pass
=============================  =====================  =====================

Mutant 6 is caught by ``test=missfull`` and mutant 12 by ``test=replay``.
Mutants 4, 93 and 101 survive for the reasons of sections 5.3 to 5.5.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 497 s
   PASS  coverage     3 of 3 items passed, 541 s
   PASS  mutants      2 of 2 items passed, 906 s
           note: survivor 4 (all): rtl/tbu_expander.sv:281: bit 1 of the value after 'if (pick_onehot[q]) begin' inverted in 'count_pick | entry_count_released[q]', in the logic of u_expander.count_pick (Yosys's $or, pin A, bit 1 of 5)
           note: survivor 93 (control): rtl/tbu_miss.sv:646: g_bank[1].u_tlb_bank.fill_valid stuck at 1 in 'fill_valid[bank] && fill_ready[bank]', in the logic of u_miss.entry_filled
           note: survivor 101 (control): rtl/tbu_miss.sv:646: 'fill_valid[bank] && fill_ready[bank]' inverted, in the logic of u_miss.entry_filled

5.8 Cost and what was not checked
---------------------------------

``test=missfull`` grew from 26,135 to 33,202 cycles and ``test=replay``
from 11,865 to 15,488, so the twelve runs grew from 136,115 to 146,805
cycles. Run back to back on the same loaded machine, the bench of the draw
before took 10.5 to 11.0 s for the twelve runs and the new one 11.0 to 11.9
s, about 5 to 8 % more, which keeps the runs near 6.5 s on an idle machine.
``make bench-cases`` takes about 5 s.

The reasons for mutants 4, 93 and 101 rest on the edge counts of the
interface description and the RTL, and on all twelve runs passing with each
mutant applied by hand; no proof was run.

Sign-off's gate simulation and bench checks were then run alone on the
merged bench (run R19, four threads, 698 s). Both passed: the twelve runs
with the new cases passed from seeds 1 to 3 and with all-ones data on the
synthesized and on the final netlist of release 1.0 (24 of 24), and on the
RTL (15 of 15). The bench figures were those of runs/signoff.csv.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 693 s

6. Review draw at seed 2
========================

A review draw with seed 2 was made on commit f1f7ae7 (sign-off's mutant
check alone, four threads, 815 s). It caught 26 of 30 mutants over all
modules and 19 of 20 in control logic, and one more (mutant 28) was proved
to change no output. Each of the five survivors was traced to the expression
that it changes in the netlist of the draw and applied by hand to a scratch
copy of the RTL, which ran all twelve bench runs. One breaks a stated rule in
a situation that no case built, and now has a case. Four change nothing that
a stated rule or bound constrains, and still survive.

The survivors and their fate are given below.

=======  ======================================  ==========================================
Mutant   Change in the netlist of the draw       Result
=======  ======================================  ==========================================
107      The generation of stream 8's page       Caught by the generation-kept case of
         request follows the context table       ``test=context`` (section 6.1)
21       ``pick_valid`` of the expander without  Survives, changes no output at any reset
         its reset                               length (section 6.2)
1        Round-two grant of lane 1 sees bank 3   Survives, changes only when lane 1 is
         taken whenever lane 3 is ahead          granted (section 6.3)
12       The fill pick leaves entry 14 out of    Survives, changes only the order of fills
         its mask after a grant to entry 3       (section 6.4)
19       ``slot_free`` of stream 8 stuck at 1    Survives, needs a DMA that breaks the
                                                 credit rule (section 6.5)
=======  ======================================  ==========================================

6.1 Request generation (mutant 107)
-----------------------------------

The mutant holds the condition of line 412 of ``rtl/tbu_tracker.sv`` at 1 for
stream 8, in the register that keeps the generation of the stream's
outstanding page request. ``outstanding_gen_q[8]`` then takes the stream's
generation from the context table at every edge, not only when a request is
raised. A page request carries the generation of its stream when it was
raised (interface section 7), a context load acts only on the descriptors
accepted after it (section 3.2), and a resolution matches a request with the
same page and the same generation (section 3.3). If stream 8 is loaded with
a new generation while its request is outstanding, the tracker compares
resolutions with the new generation. Software's answer, which carries the
request's generation, is dropped and the stream never goes on, and a
resolution with the new generation would match in its place. The random part
of ``test=context`` loads contexts at random, but never stream 8 while its
request was outstanding.

The generation-kept case, at the end of ``test=context``, has each of the 16
streams fail on a page of its own, waits until every page request is held by
software, loads every stream again with a new generation, and then answers
each request with a success resolution of the request's own generation.
Every stream must release both of its elements ok within 2,000 cycles. In
the draw of section 6.6 it fails at stream 8 on the mutant, as below.

.. code-block:: text

   BENCH FAIL: cycle 9094: generation kept: not released ok within 2000 cycles of resolutions with the generation of their page requests, streams 8

``make bench-cases`` runs the case on a tracker in which the request
generation of stream 8 follows every context load
(``tests/cases/generation_follows_context.sed``) and requires this failure.
The same change in all 16 streams stops stream 1 already in the random part
of the run, at the watchdog, so the bad case keeps to stream 8 and the new
case is the one that fails.

6.2 Pick valid without reset (mutant 21)
----------------------------------------

The mutant removes the reset of ``pick_valid`` in the expander
(``rtl/tbu_expander.sv``, line 252), while ``pick_stream`` keeps its own. In
reset, ``pick_valid`` then takes the OR of the pick. After the expander's
first reset edge the slots, the counts and the port register of the ingress
are reset, so the pick is empty and ``pick_valid`` is low from the second
reset edge on. Only a reset that reaches the units for one edge leaves it
high, for the first cycle after the reset. In that cycle every lane queue
still shows its reset value, ``lane_ready`` low, so the pick makes no
translation and writes back only the empty slot of stream 0. The mutant
therefore changes no output at any reset length. In a scratch run with a
reset of one edge in mid-traffic, ``pick_valid`` was high for that one cycle
and every port event afterwards was that of the RTL.

The same scratch runs showed that the interface did not say how long
``rst_n`` must be low. Because the outputs follow ``rst_n`` two edges late
(specification, section 4.1), ``desc_ready`` was still high at the first
edge with ``rst_n`` high after a reset of one or two edges, and the bench's
model failed the RTL itself there. With three edges it was low. Interface
section 10 now requires ``rst_n`` low at eight or more rising edges, the
shortest reset that the bench (12 and 20 edges in its runs) and the reset X
check (8 edges) apply, because resets of three to seven edges were tried
only in the scratch runs and one of them made an RTL assertion fire
(section 6.7). Run R22 replaced the eight edges with three
(runs/r22_short_reset.rst).

.. code-block:: text

   BENCH FAIL: cycle 320: desc: desc_ready high 0 cycles after reset, before the IOTLB can be clear

6.3 Round-two grant (mutant 1)
------------------------------

The mutant sets bit 3 of ``second_open[3]`` (lane 3, bank 3) to 1 in one term
of the round-two grant, the one that masks lane 1 with ``ahead[3][1]``
(``rtl/tbu_xbar.sv``, line 181). That term is high when lane 2 or lane 3
heads the rotation. The second entry of lane 1 is then refused bank 3
whenever lane 3 is ahead of it, even when lane 3 asks for no bank in round
two, and bank 3 can stay unused in that cycle. Lane 1 is served once the
rotation moves on, so no entry waits for good. The specification (section
4.4) grants at most one entry a lane and one lookup a bank, in a rotating
order, and does not require a free bank to be used. The only throughput
target is that of the workload.

With the mutant applied by hand all twelve runs pass. The workload stays at
3,977 translations per 1,000 cycles and the conflict figure falls from
3,256 to 3,156. The walk, invalidate, missfull and other runs change only in
their cycle counts and in how misses split between walks and leaf reads
(the walk run takes 10,314 cycles instead of 10,156). A target for the
conflict figure would catch the mutant, but it would be a figure of the RTL
and not a rule of the specification, so the mutant survives.

6.4 Fill pick (mutant 12)
-------------------------

The mutant removes ``grant[3]`` from ``above_grant[14]`` of the IOTLB fill
pick alone (``rtl/tbu_miss_arbiter.sv``, line 56, instance ``u_fill_pick``).
After a fill grant to miss-table entry 3, the round-robin mask leaves out
entry 14. At the next pick, when none of entries 4 to 13 waits, entry 15
or one of entries 0 to 2 can then fill before it. The next grant to any
other entry sets the mask right again. The specification
states no order of fills between entries. Each fill still comes before its
entry's ``done`` (section 4.6), and an uncontended miss has only one entry
filling, so the bounds of interface section 9.3 hold. With the mutant
applied by hand, every line of all twelve runs was that of the RTL,
including the cycle counts, so the bench never builds the situation either.
The mutant survives.

6.5 Descriptor slot of stream 8 (mutant 19)
-------------------------------------------

The mutant loads bit 8 of the ``slot_free`` register with 1 at every edge
(``rtl/tbu_expander.sv``, line 120). The ingress would then push a
descriptor of stream 8 while both of its slots hold one. That needs a third
descriptor of the stream at the port while two are not yet expanded. A
descriptor frees its slot when its last translation is made, at least seven
edges before that translation leaves the output port with ``last`` and
returns the credit (interface section 8.4), and a dropped descriptor takes
neither a credit nor a slot. With two credits a stream, the DMA can never
offer a third descriptor while both slots are full, so the register is
always 1 where it matters. The mutant changes no output under the credit
rule, and a case would need a DMA that breaks it. Every line of all twelve
runs was that of the RTL. The mutant survives.

6.6 Draws after the new case
----------------------------

Both draws were run on commit 751093e with four threads, while other work
loaded the machine. The review draw at seed 2 took 543 s in the mutant check
(9 min 6 s in all), and the default draw, with sign-off's bench and coverage
checks, took 13 min 43 s. The results are given below.

===============================  =============  =============  =============  =============
Figure                           Seed 2,        Seed 2,        Default,       Default,
                                 f1f7ae7        751093e        section 5.7    751093e
===============================  =============  =============  =============  =============
Mutants caught, all              26 of 30       26 of 30       29 of 30       29 of 30
Mutants caught, control          19 of 20       20 of 20       18 of 20       18 of 20
Proved to change no output       1              1              1              1
Lines covered                    not run        not run        99.4 %         99.4 %
Branches covered                 not run        not run        99.1 %         99.1 %
Bench runs                       not run        not run        12 of 12 pass  12 of 12 pass
===============================  =============  =============  =============  =============

Mutant 107 is caught by ``test=context``. Mutants 1, 12, 19 and 21 survive
for the reasons of sections 6.2 to 6.5, and the default draw keeps the
survivors of section 5.7 (mutants 4, 93 and 101). The bench figures are
those of runs/signoff.csv.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 543 s
           note: survivor 1 (all): rtl/tbu_xbar.sv:181: u_xbar.second_open[15] stuck at 1 in 'second_open[m] & {BANKS{ahead[m][l]}}', in the logic of u_xbar.second_win (Yosys's $and, pin A, bit 3 of 4)
           note: survivor 12 (all): rtl/tbu_miss_arbiter.sv:56: u_miss.u_fill_pick.grant[3] stuck at 0 in 'above_grant[e] | grant[lower]', in the logic of u_miss.u_fill_pick.above_grant
           note: survivor 19 (all): rtl/tbu_expander.sv:120: '!(slot_valid_next[s][0] && slot_valid_next[s][1])' stuck at 1, in the logic of u_expander.slot_free
           note: survivor 21 (all): rtl/tbu_expander.sv:252: u_expander.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_expander.pick_valid

   PASS  bench        15 of 15 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 820 s

6.7 Cost and what was not checked
---------------------------------

``test=context`` grew from 7,123 to 7,405 cycles, so the twelve runs grew
from 146,505 to 146,787 cycles (0.2 %). Run back to back six times each on
the loaded machine, alternating, the twelve runs of the draw before took 8.3
to 9.6 s and the new ones 8.8 to 10.4 s. The spread is larger than the
added cycles explain and was not traced. Sign-off's bench check gave 10.8 s
of RTL simulation. ``make bench-cases`` takes about 7 s with its third run.

The reasons for mutants 1, 12, 19 and 21 rest on the RTL, the netlist of the
draw and all twelve runs passing with each mutant applied by hand; no proof
was run. No bench run resets for exactly the eight edges that interface
section 10 now requires; the reset X check does, with no traffic before it.

In the scratch runs with a reset of one to three edges in mid-traffic, the
RTL's assertion that a bank result comes two edges after its lookup fired
in IOTLB banks 1 and 2 just after the reset, while every port event was
right. With four or more edges it did not fire. This was not traced, and
is one reason why interface section 10 asks for eight edges, the shortest
reset that a committed check applies. Run R22 (runs/r22_short_reset.rst)
later traced it to the assertion, restated it, and set the shortest reset
to three edges, which the bench's reset test and the reset X check now
apply.

Sign-off's gate simulation and bench checks were then run alone on commit
04b3367 (four threads, 718 s). The twelve runs with the generation-kept
case passed from seeds 1 to 3 and with all-ones data on the synthesized and
on the final netlist of release 1.0 (24 of 24), and on the RTL (15 of 15).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 390 s
   PASS  gatesim      24 of 24 items passed, 718 s
