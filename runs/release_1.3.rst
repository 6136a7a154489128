.. ----------------------------------------------------------------------
.. release_1.3.rst
.. Release 1.3: the release run and what it hands over
.. ----------------------------------------------------------------------

==================================
Release 1.3: run r19 and hand-off
==================================

Release 1.3 is the commit that adds this record. Run r19 is ``make signoff
THREADS=8`` on a fresh clone of commit 5796d31 in an empty build folder,
with the locked limits beside the clone, and took 131 minutes. It built A0
and B0 and, beside them, D1 from B0's netlist at D1's pinned six threads.
The clone was brought to commit 453d19e, which adds D1's row of
runs/signoff.csv and changes nothing else, before D1's sign-off step ran.
Between commit 453d19e and the commit of this record only the documents
and the run records changed.

``make signoff`` ended with an error (exit 2) for one reason, A0's
placed-cell count, which stands in signoff/pending. Every sign-off run in
the make passed:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A0 and B0
=========

A0's and B0's final databases are the same files as in release 1.2, and
their layouts the same but for the GDS timestamps:

.. code-block:: text

   build/flow/final.odb: OK
   build/b0/final.odb: OK
   GDS DIGEST MATCH: 2 layouts as in runs/release_1.2_digests.txt
   gds_digest failed on the layout with a moved cell as expected

Their figures are release 1.2's: setup +12.6 ps at SS for both, hold
+0.45 ps (A0) and +0.63 ps (B0) at FF, 146.6 mW on the bench workload.
What is new is the IR limit, now 2.0% for every level, which both meet
with 1.69% on VDD and 1.67% on VSS. A0's own checks give the same lines as
in release 1.2, with the one failure of the placed-cell target:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   FAIL 55328 placed cells where about 50,000 are planned

B0's own checks pass as in release 1.2: scan shift, ``BASE LAYERS MATCH``
and the failing cases of the layer comparison, the exception list
generated again (99 nets listed, none left off) and equal to the committed
one, and the gate count of each change (30 and 22 spare cells).

D1
==

D1's part of the run (d1-4 in the runs table, r19 below) repeated run d1-3's flow from the same placed
database, but its clock tree stage gave two hold buffers at the core's west
edge the other orientation, so its later databases differ from d1-3's
(runs/d1_closure.rst, section 4). Its own sign-off in the make:

.. code-block:: text

   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Table 1 gives its figures beside those of run d1-3, against which sign-off's
record check compared them (within 2%, a slack within 2% of the period).

Table 1. D1 in runs d1-3 and r19.

=======================================  ============  ============
Figure                                   d1-3          r19
=======================================  ============  ============
setup at SS                              +7.2 ps       +9.6 ps
hold at FF                               +0.84 ps      +0.87 ps
worst hold, mode ``shift`` (TT)          +9.2 ps       +9.2 ps
clock-pin slew at TT (limit 60 ps)       56.3 ps       56.3 ps
port registers from the mean (41.7 ps)   21.4 ps       21.4 ps
static drop VDD, VSS                     1.48%, 1.78%  1.48%, 1.78%
power on the bench workload              147.2 mW      147.2 mW
placed cells                             55,764        55,765
utilization including spares             48.3%         48.3%
tap-to-tap skew, SS and FF               9.8, 5.4 ps   9.8, 5.4 ps
=======================================  ============  ============

D1's own checks in the make:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13057 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   Tie cells: 16 on macro pins (607 pins, at most 64 a cell, farthest 10.1 um), 64 on logic
   check_floorplan: all targets met
   TRUNK SKEW PASS: tap to tap skew 9.8 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 5.4 ps at the fast corner against 15.0 ps
   TRUNK SKEW FAIL: tap to tap skew 139.9 ps at the slow corner against 15.0 ps
   clock_trunk_report failed on the weakened tap as expected
   HANDOFF NAMES DISTINCT: 2 levels, 2 cell and module names and 4 library names, each in one level
   HANDOFF NAMES DISTINCT: 2 levels, 2 cell and module names and 4 library names, each in one level

The two name checks read D1's views with A0's and with B0's.

Release bars
============

``signoff run --release`` on each level's final database, each with its
own output folder. D1's ran in the clone of run r19 on its D1 database.
A0's and B0's ran in the working build on the same database files (the
checksums of runs/release_1.2_digests.txt), since the clone's own build was
busy with the make:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, and no level has one. The
placed-cell target of A0 is the project's own check, not sign-off's, and
stays in signoff/pending with its figure.

Hand-off
========

``make views``, ``make views-b0`` and ``make views-d1`` ran in run r19. Each
writes the GDS, the LEF abstract, the netlist, SPEF of the slow and fast
corners, the SDC of modes ``func`` and ``shift`` and one Liberty view a
corner, each corner in a session of its own. A0's and B0's views come from
release 1.2's databases. D1's views, from run r19's D1 database, name the
cell ``iasi_scr_d1`` in every file. The Iasi-SCR integration notes give
D1's outline, pin map, clocks, supply pins and feed assumptions, port
budgets, spare-cell map and differences in section 10, with the generated
tables of run d1-3, whose pins, straps and spares are placed as in r19.

Earlier releases
================

Release 1.2 (commit 3654f72, run r18) carried the same A0 and B0, both
signed off against the earlier 3% IR limit, and no D1; its record is
runs/release_1.2.rst.
