.. ----------------------------------------------------------------------
.. release.rst
.. Release 1.0: the release run and what it hands over
.. ----------------------------------------------------------------------

==================================
Release 1.0: run r15 and hand-off
==================================

Release 1.0 is the commit that adds this record. Run r15 is ``make signoff
THREADS=8`` on a fresh clone of commit 6e0f22e in an empty build folder.
Its A0 stages repeated runs r13 and r14: the same router violation counts,
the same 591 cells and 1,147 nets of the ECO round, and the same sign-off
figures. Run r14, a clone of da3b742, had passed A0 in the same way, and
its B0 part was cut off when the machine stopped.

A0
==

``signoff run`` of A0 in the make ended:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +12.6 ps at SS, hold +0.45 ps at FF, worst slew 254 ps, IR drop 1.69%
(VDD) and 1.67% (VSS), port-register skew 18.3 ps, DRC, LVS and routing
clean, equivalence and the RTL comparison passed, 146.6 mW on the bench
workload. The project's own checks of the final database: the scan shift
passed through 17 chains of 13,054 flops, the four-state reset run passed,
and the floorplan check failed on one target:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   FAIL 55328 placed cells where about 50,000 are planned

B0
==

The make went on to B0 with the change of runs b0-1 and b0-2 (run b0-3),
which repeated b0-2: ``SIGNOFF OPEN iasi_scr_b0 (not signed off): 27
passed; open: frozen, slack, electrical``, setup -379.9 ps at SS. Commit
e147966 then rebuilt change 1 as its own comparator beside the registers
(run b0-5, setup -195.5 ps), and commit 9999cd3 joined it after A0's
admission gate and placed the flag beside the punt's register (runs/b0_eco.rst,
section 8). The release carries that change, run as b0-10 on run r15's
final database in a build folder of its own. Its sign-off, with the
pending list of this release, is also the record run that wrote B0's rows
of runs/signoff.csv (``signoff run --record``). The copy of the project it
ran in stood outside the checkout's folder, so its lock check had no lock
to compare (N/A); the lock check of A0 in run r15 passed.

.. code-block:: text

   SIGNOFF OPEN iasi_scr_b0 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   fail layer/M1: 96 changes: _0775_ (VIA12 new at 176.391 74.673), alarm (VIA12 new at 203.499 74.673), ...

Setup passes at every corner (+12.5 ps at SS, on the same path as A0's
worst) and hold at +0.7 ps at FF. M1 differs from A0 in 118 merged shapes,
the open item, and every other layer below V1 is the same. Slew,
equivalence, bench, DRC, LVS and the goals pass. No cell was added,
removed, moved or resized. Change 1 takes 30 spares and change 2 22, at
most 30 each, and 52 of 1,568 spare cells are used, 1,516 left. The scan
shift passed through the 17 chains of b0-10's final database
(``scripts/scan_shift.sh``), as it had for b0-3 and b0-5:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns

Release bars
============

``signoff run --release`` on A0's final database of run r13, which r15
repeats, with the configuration of commit da3b742:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on B0's database of run b0-5, with the pending
list of commit e147966, in which the slew row still stood:

.. code-block:: text

   SIGNOFF FAIL iasi_scr_b0 (not signed off): 26 passed; failed: frozen, slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

Under the release bars an open item fails. frozen and slack were B0's two
misses then. electrical failed only because its pending row had no miss
left under it, and record because runs/signoff.csv still held b0-2's
setup. ``signoff run --release`` was not run again on run b0-10, whose
frozen item is still open.

Hand-off
========

``make views`` and ``make views-b0`` write, for each stepping, the GDS, the
LEF abstract, the netlist, SPEF of the slow and fast corners, the SDC of
modes ``func`` and ``shift`` and one Liberty view a corner, each corner
written in a session of its own. The Iasi-SCR integration notes say what
the parent does with each, and give the pin map, clocks, port budgets,
supply pins and IR assumptions, the spare-cell map and B0's differences.
