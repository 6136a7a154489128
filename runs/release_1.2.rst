.. ----------------------------------------------------------------------
.. release_1.2.rst
.. Release 1.2: the release run and what it hands over
.. ----------------------------------------------------------------------

==================================
Release 1.2: run r18 and hand-off
==================================

Release 1.2 is the commit that adds this record. Run r18 is ``make signoff
THREADS=8`` on a fresh clone of commit 1bf2938 in an empty build folder,
with the locked limits beside the clone, and took 116 minutes. Its A0
final database is the same file as that of runs r16 and r17, and its B0
part (run b0-29) made an ECO database that is the same file as that of
runs b0-27 and b0-28. What is new is B0's sign-off configuration, which
includes the frozen check's exception list generated from the change's
record (runs/b0_eco.rst, section 11). Between commit 1bf2938 and the
commit of this record only the documents and the run records changed.

A0
==

``signoff run`` of A0 in the make ended:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +12.6 ps at SS, hold +0.45 ps at FF, 146.6 mW on the bench
workload, DRC, LVS and routing clean, equivalence and the RTL comparison
passed, with the locked limits compared. The project's own checks of the
final database: the scan shift passed through 17 chains of 13,054 flops,
the four-state reset run passed, and the floorplan check failed on one
target, which makes ``make signoff`` end with an error (exit 2):

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   FAIL 55328 placed cells where about 50,000 are planned

B0
==

Run b0-29 is B0's change with the script of commit 1bf2938. Its ECO log
gives the figures of b0-27 (91 nets routed with every other wire held,
7 tie nets pruned, 25 corner spacing faults mended, none left) and the
record of V0 and M1 holds 99 nets. Its sign-off in the make:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
         note: layer/M1: frozen.except allows 99 changes
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +12.6 ps at SS and hold +0.63 ps at FF. Slew, equivalence, the RTL
comparison, gate-level simulation, bench, coverage, mutants, DRC, LVS,
routing, IR drop, the lock, the record and the goals pass. No cell was
added, removed, moved or resized, and sign-off counts 99 nets rerouted;
52 of 1,568 spare cells are used. The project's own checks of B0 in the
make:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   BASE LAYERS MATCH
   compare_layers failed on the moved cells, on the missing layout and on an M1 shape on a net of B0's exception list, and passed the added wire, as expected
   PASS: the generated list equals signoff/iasi_scr_b0.except.toml
   nets differing on V0 and M1: 99; listed: 99; left off: 0
   PASS change 2: 22 spare cells (1 flops), at most 30
   PASS change 1: 30 spare cells (0 flops), at most 30

The 99 listed nets differ on V0 and M1 by 248 new VIA12 inside pins of
their nets, 120 removed VIA12 that lay inside their pins, and 77 removed
VIA12 whose enclosures are drawn again with the same box (counted by net).

Release bars
============

``signoff run --release`` on A0's final database of run r18:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on B0's database of run b0-29:

.. code-block:: text

   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars an open item fails, and neither stepping has one:
both are signed off. B0 goes out from its routed database of run b0-29.

Hand-off
========

``make views`` and ``make views-b0`` write, for each stepping, the GDS, the
LEF abstract, the netlist, SPEF of the slow and fast corners, the SDC of
modes ``func`` and ``shift`` and one Liberty view a corner, each corner
written in a session of its own. Both ran in run r18, A0's on its final
database and B0's on that of run b0-29; the fast Liberty view gives
``res_valid`` 262 ps from the clock at its smallest load and the slow one
459 ps; the Liberty views of both steppings are the same files as in run
r17. The Iasi-SCR integration notes say what the parent does with each,
and give the pin map, clocks, port budgets, supply pins and IR assumptions,
the spare-cell map and B0's differences.

Releases 1.1 and 1.0
====================

Release 1.1 (commit 83ed240) carried run r17: the same A0, signed off,
and B0's run b0-27, the same B0 database, whose sign-off was open on the
frozen check's layer/M1 item (99 nets), then kept as a ``tool:`` row with
the layer comparison in its place, so ``--release`` failed on it.
Release 1.0 (commit c86487c) carried run r16: the same A0, signed off, and
B0's run b0-23 with the routing of commit 9999cd3, whose M1 differed from
A0's in 118 merged shapes where new VIA12 enclosures reached past their
pins. Its B0 sign-off was open on the same frozen item, then not a
``tool:`` row, since the mask itself differed. Release 1.2 replaces both.
