.. ----------------------------------------------------------------------
.. release.rst
.. Release 1.0: the release run and what it hands over
.. ----------------------------------------------------------------------

==================================
Release 1.0: run r16 and hand-off
==================================

Release 1.0 is the commit that adds this record. Run r16 is ``make signoff
THREADS=8`` on a fresh clone of commit e40a8fc in an empty build folder.
Its A0 stages repeated runs r13 to r15: the same router counts, the same
ECO round and the same sign-off figures. Its B0 part was stopped as the
ECO began, and ``make signoff-b0-all`` then ran in the same build folder
after the clone was brought to each later commit: 5e0d876 (run b0-20,
stopped as its sign-off began), e50384c (run b0-21) and, for the release,
27b1fe0 (run b0-23). No input of A0's stages changed between e40a8fc and
27b1fe0. The locked limits were placed beside the clone only after A0's
sign-off in the make had run, so that run's lock check had nothing to
compare; the lock checks of B0's sign-off and of both release runs passed.

A0
==

``signoff run`` of A0 in the make ended:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +12.6 ps at SS, hold +0.45 ps at FF, IR drop 1.69%, port-register
skew 18.3 ps, DRC, LVS and routing clean, equivalence and the RTL
comparison passed, 146.6 mW on the bench workload, all as in run r15. The
project's own checks of the final database: the scan shift passed through
17 chains of 13,054 flops, the four-state reset run passed, and the
floorplan check failed on one target:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   FAIL 55328 placed cells where about 50,000 are planned

B0
==

Run b0-23 is B0's change with the script of commit 27b1fe0, which is that
of commit 9999cd3 (runs/b0_eco.rst, sections 8 and 9). Its sign-off:

.. code-block:: text

   SIGNOFF OPEN iasi_scr_b0 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   fail layer/M1: 96 changes: _0775_ (VIA12 new at 176.391 74.673), alarm (VIA12 new at 203.499 74.673), ...

It repeated run b0-10 to the figure. Setup passes at every corner (+12.5
ps at SS) and hold at +0.7 ps at FF. Slew, equivalence, the RTL
comparison, bench, DRC, LVS, routing, the lock and the goals pass. No cell
was added, removed, moved or resized, and sign-off counts 99 nets
rerouted. Change 1 takes 30 spares and change 2 22, and 52 of 1,568 spare
cells are used, 1,516 left. M1 differs from A0 in 118 merged shapes, the
open item, and every other layer below V1 is the same (runs/b0_layers.rst).
The scan shift passed through the 17 chains of the B0 database:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns

Release bars
============

``signoff run --release`` on A0's final database of run r16, with the
locked limits beside the clone:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on B0's database of run b0-23:

.. code-block:: text

   SIGNOFF FAIL iasi_scr_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Under the release bars an open item fails, and B0's frozen M1 is the only
one. Every other check of B0, the lock and the record among them, passed.

Hand-off
========

``make views`` and ``make views-b0`` write, for each stepping, the GDS, the
LEF abstract, the netlist, SPEF of the slow and fast corners, the SDC of
modes ``func`` and ``shift`` and one Liberty view a corner, each corner
written in a session of its own. Both ran in run r16, A0's on its final
database and B0's on that of run b0-23. The Iasi-SCR integration notes
say what the parent does with each, and give the pin map, clocks, port
budgets, supply pins and IR assumptions, the spare-cell map and B0's
differences.
