.. ----------------------------------------------------------------------
.. release.rst
.. Release 1.1: the release run and what it hands over
.. ----------------------------------------------------------------------

==================================
Release 1.1: run r17 and hand-off
==================================

Release 1.1 is the commit that adds this record. Run r17 is ``make signoff
THREADS=8`` on a fresh clone of commit 49aaeed in an empty build folder,
with the locked limits beside the clone, and took 109 minutes. Its A0
final database is the same file as that of run r16 (release 1.0), and its
B0 part (run b0-27) is the first release run of B0's held-wire routing with
the patches of runs/b0_eco.rst, section 10. Between commit 49aaeed and
the commit of this record only comments in flow/b0_patch.tcl, the
documents and the run records changed.

A0
==

``signoff run`` of A0 in the make ended:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +12.6 ps at SS, hold +0.45 ps at FF, IR drop 1.69%, port-register
skew 18.3 ps, DRC, LVS and routing clean, equivalence and the RTL
comparison passed and 146.6 mW on the bench workload, all as in run r16;
this time the sign-off in the make also compared the locked limits. The project's
own checks of the final database: the scan shift passed through 17 chains
of 13,054 flops, the four-state reset run passed, and the floorplan check
failed on one target, which makes ``make signoff`` end with an error:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   FAIL 55328 placed cells where about 50,000 are planned

B0
==

Run b0-27 is B0's change with the script of commit 49aaeed. The ECO
routed 91 of the 98 changed nets with every other wire held, pruned the
other seven, tie nets that only lost pins, and mended 25 corner spacing faults
against held wires with patches on the changed nets, leaving none that
the router's check finds. Its sign-off in the make:

.. code-block:: text

   SIGNOFF OPEN iasi_scr_b0 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   fail layer/M1: 99 changes: _0775_ (VIA12 new at 176.391 74.673), alarm (VIA12 new at 203.499 74.601), ...

Setup passes at every corner (+12.6 ps at SS) and hold at +0.63 ps at FF.
Slew, equivalence, the RTL comparison, gate-level simulation, bench,
coverage, mutants, DRC, LVS, routing, IR drop, the lock, the record and
the goals pass. No cell was added, removed, moved or resized, and sign-off
counts 99 nets rerouted. Change 1 takes 30 spares and change 2 22, and 52
of 1,568 spare cells are used, 1,516 left. The layer comparison finds no
layer below V1 differing, M1 included (runs/b0_layers.rst), and the scan
shift passed through the 17 chains of the B0 database:

.. code-block:: text

   BASE LAYERS MATCH
   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   PASS change 2: 22 spare cells (1 flops), at most 30
   PASS change 1: 30 spare cells (0 flops), at most 30

The open item is sign-off's frozen layer/M1, a ``tool:`` row in
signoff/pending: the check lists each net whose VIA12 or M1 wires changed
as objects, which every connection to a spare's M1 pin does, also where the
M1 mask is A0's, as here. The layer comparison stands in for it.

Release bars
============

``signoff run --release`` on A0's final database of run r17:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on B0's database of run b0-27:

.. code-block:: text

   SIGNOFF FAIL iasi_scr_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Under the release bars an open item fails, and B0's frozen M1 is the only
one. Every other check of B0, the lock and the record among them, passed.
B0 is therefore not signed off. It goes out from its routed database of
run b0-27, with the layer comparison as the measure of its base layers.

Hand-off
========

``make views`` and ``make views-b0`` write, for each stepping, the GDS, the
LEF abstract, the netlist, SPEF of the slow and fast corners, the SDC of
modes ``func`` and ``shift`` and one Liberty view a corner, each corner
written in a session of its own. Both ran in run r17, A0's on its final
database and B0's on that of run b0-27; the fast Liberty view gives
``res_valid`` 262 ps from the clock at its smallest load and the slow one
459 ps. The Iasi-SCR integration notes say what the parent does with each,
and give the pin map, clocks, port budgets, supply pins and IR assumptions,
the spare-cell map and B0's differences.

Release 1.0
===========

Release 1.0 (commit c86487c) carried run r16: the same A0, signed off, and
B0's run b0-23 with the routing of commit 9999cd3, whose M1 differed from
A0's in 118 merged shapes where new VIA12 enclosures reached past their
pins. Its B0 sign-off was open on the same frozen item, then not a
``tool:`` row, since the mask itself differed. Release 1.1 replaces it.
