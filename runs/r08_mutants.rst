==================================
R08: mutant draw and its survivors
==================================

The first draw of sign-off's mutant check on the passing bench caught 26 of
30 mutants over all modules and 17 of 20 in control logic, above the bars,
with seven survivors. Each got a directed bench case written from the
specification; the next draw caught 27 of 30 and 18 of 20.

Two former survivors are now caught: bit 5 of the context in the miss
unit's outcome (``test=context``, contexts that differ in one bit) and the
access kind of tracker entry stream 8, slot 2 (``test=perm``). Five still
survive, and are listed here as weaknesses of the bench:

==========================  ===============================================================
Survivor                    Why no port-level test sees it
==========================  ===============================================================
Expander pick count, bit 1  Shortens picks only near 12 entries in use, while a lone stream
                            needs about 7 to 9 in flight to release one a cycle
Tracker reissue offer mask  Changes only the order of reissues, which the specification
                            leaves free
Miss verdict tree term      Changes which miss-table entry (and ID) a miss takes; results
                            and limits stay correct
Fill handshake, bank 1 (2)  Port traces identical, or releases moved by a few cycles; the
                            specification states no miss-latency bound to test against
==========================  ===============================================================
