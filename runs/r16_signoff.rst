=================================================
R16: whole sign-off from a clean checkout, failed
=================================================

``make signoff SIGNOFF_JOBS=12 THREADS=8`` ran on a clean clone of commit
c25fe8f with an empty build folder. It built synthesis, the layout of
R15 and the views, and then ran the whole sign-off with ``--record``. The
run failed one item: the static drop on VDD.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1898 s
           fail drop/VDD: 3.0961 % (at most 3), 21.7 mV at clkbuf_memory_u_expander_g_meta_0__u_meta_u_macro (11.934, 152.01)

The run was stopped after 34 minutes, once the drop had failed, while the
clocks, sdc, constrained and exceptions checks were still running, so the
report lists those four as failed too. Every other check that had ended
passed: 23 of them, among them slack, gatesim, drc, lvs, power and
mutants. The figures of ``runs/signoff.csv`` that it wrote were not
committed.

1. Cause
========

The worst drop lay at the clock buffer of metadata macro 0, which stood
at the macro's clock pin in the north-west corner, beside the memory's
own supply stack. The drop there had grown with each layout that moved
this buffer toward the macro's pin edge:

====  ======================  ===========  ===========
Run   Buffer at (um)          VDD drop     Buffer
====  ======================  ===========  ===========
R11   14.958, 152.01          2.53 %       BUFx4f
R12   11.718, 152.01          2.96 %       BUFx4f
R15   11.934, 152.01          3.10 %       BUFx12f
====  ======================  ===========  ===========

The buffer's own current is small (a BUFx12f switching 50 fF at 850 MHz
draws about 21 uW), so the drop there is that of the memory's supply
region, which the buffer happened to sit in.

2. Fix
======

Commit c0b41fe places each memory's clock buffer half a channel (7 um)
from the clock pin, toward the channel, under the core's straps. The
buffer of metadata macro 0 now stands at (16.470, 152.01). The layout was
built again (R17) and judged by a whole run of its own.
