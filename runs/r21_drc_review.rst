==========================================
R21: review draws of the DRC windows
==========================================

Sign-off runs the flow's DRC deck on 80 of the die's 400 windows of about
10 um, drawn at random, and ``--seed`` draws others. To judge more of the
final layout of release 1.0, the DRC check was run alone with 13 more seeds
(1 to 11, 20 and 21), each with its own output folder and 10 or 4 cores:

.. code-block:: text

   signoff run signoff/tbu.toml --only drc --seed 7 --out <folder> -j 10

1. Result
=========

Every draw passed with no violation judged. Each took 12.5 to 19 minutes
on 10 cores and about 33 minutes on 4. With the draw of the release run
R18, 14 draws covered 281 distinct windows of the 400. The windows were
identified from the centre of each clipped window's layout on a grid of
25 columns and 16 rows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 924 s      (seed 1)
   PASS  drc          3 of 3 items passed, 914 s      (seed 7)
   PASS  drc          3 of 3 items passed, 1988 s     (seed 21, 4 cores)
           note: the deck ran on 80 of the die's 400 windows; --seed draws others

The table shows where the 119 windows lie that no draw reached.

=======================================  =========  ===========
Windows                                  On die     Not drawn
=======================================  =========  ===========
Wholly on a memory macro                 24         24
Partly on a memory macro                 140        80
On the die's outer ring, off the macros  33         9
Elsewhere                                203        6
All                                      400        119
=======================================  =========  ===========

No window wholly on a macro was ever drawn. The macros are black boxes
taken as their LEF pins, so such a window holds only the macro's pin shapes
and the wires above it. The draws favoured the windows of the standard-cell
area away from the die's edge, 197 of whose 203 windows they covered.

2. Not judged
=============

In every draw 108,662 to 117,082 markers lay in 14 or 15 rule classes that
stock blocks break too, and sign-off does not judge them. The most
frequent are the auxiliary via rules (V7.M8.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2
and V4.M5.AUX.2), followed by M1.S.2, LIG.S.4-5 and M4.S.5. The 119
windows of the table above were not checked, most of them on or at the
edges of the memory macros.
