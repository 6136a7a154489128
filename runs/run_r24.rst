.. ----------------------------------------------------------------------
.. run_r24.rst
.. Run r24, make signoff with E0 on a fresh clone
.. ----------------------------------------------------------------------

===============================================
Run r24: ``make signoff`` with E0, fresh clone
===============================================

Run r24 is ``make signoff`` at the default eight threads on a fresh clone of
commit 9765766, in an empty build folder and with an empty home folder,
started at 16:36 and meant as the run of release 1.5. It built A0 and B0,
and beside them D1, C0 and E0, each at its pinned six threads. Its parts
are b0-35 (B0), d1-9 (D1), c0-11 (C0) and e0-4 (E0). A0, B0, D1 and C0
passed sign-off again, with the databases of release 1.4. E0 failed
(section 4), so release 1.5 was not made and release 1.4 (runs/release_1.4.rst)
stays the latest release.

The make's own sign-off runs found no copy of the locked limits beside the
clone, so their ``lock`` check was not applicable. The ``--release`` runs
of section 5 were made with the copy in place and judged it.

1 Memory
========

At 17:30 the detailed routing of A0, D1, C0 and E0 ran together and left
3.0 GB of the machine's 48 GB free. A 24 GB swap file was added at 17:31,
before any step ended. The ECO lock then ran the ECO rounds one at a time
(D1's, C0's first, E0's first, C0's second and E0's second), so no ECO
round met another. The swap in use stayed under 5 MB until 20:10. From
then on work outside the make ran beside it (a trial ECO round in the
working build, the family records of runs/e0_closure.rst and the
``--release`` runs of section 5). The swap in use reached 24.0 GB at
20:45, and the kernel's out-of-memory handler then ended the ``--release``
runs of C0 and E0 (two ``python3`` processes of 7.0 and 6.9 GB). No
process of the make was ended. Nothing in the make bounds the four
detailed routes, which need about 45 GB together.

2 A0 and B0
===========

.. code-block:: text

   SIGNOFF PASS iasi_scr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   FAIL 55328 placed cells where about 50,000 are planned
   SIGNOFF PASS iasi_scr_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   BASE LAYERS MATCH

A0's placed-cell target fails as in every run since r13 and stands in
signoff/pending. B0's two changes use 30 and 22 spare cells.

3 D1 and C0
===========

D1 and C0 give the figures of release 1.4's run r23 to the last digit
given: D1 +7.2 ps setup, +0.84 ps hold, 55,764 placed cells, trunk skew
9.8 and 5.4 ps, and C0 +11.3 ps setup, +7.3 ps hold, 66.6 mW on the bench
workload, 121.4 mW and 1.70% of drop in the SYN flood, 54,604 placed cells,
trunk skew 12.3 and 9.2 ps. Each own check passed with its failing case,
C0's lockstep run against B0 among them (``LOCKSTEP PASS 12 runs, 87 s``).

``make levels-unchanged`` held every level's final database and layout to
its release:

.. code-block:: text

   build/flow/final.odb: OK
   build/b0/final.odb: OK
   GDS DIGEST MATCH: 2 layouts as in runs/release_1.2_digests.txt
   build/d1/final.odb: OK
   build/c0/final.odb: OK
   GDS DIGEST MATCH: 2 layouts as in runs/release_1.4_digests.txt

E0's scripts therefore leave D1's and C0's databases and layouts as
release 1.4 has them, and the check's failing cases failed as expected.

4 E0
====

E0's stages repeated run e0-2's to global route, and its two ECO rounds
closed setup and hold. Its sign-off failed on the clock-pin slew of three
registers and on its record row:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1976 s
           fail slew/func/TT: 60.489 ps (at most 60), u_intake/s1_ts[17]$_DFF_P_/CLK; 3 of 13063 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iasi_scr_e0: run once with --record, and commit it
   SIGNOFF FAIL iasi_scr_e0 (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, with +7.9 ps of setup at SS and +8.0 ps of hold
at FF. runs/e0_closure.rst, section 5, gives the cause, the figures and
E0's own checks, and section 6 the fix.

E0's own checks passed, each with its failing case: the lockstep run
against C0 (``LOCKSTEP PASS 12 runs, 65 s``), scan shift, the reset run,
the floorplan targets (54,707 placed cells, 48.2%, SLVT 14.1%), trunk skew
(14.3 ps at SS, 9.8 ps at FF), the SYN-flood power and IR run (127.5 mW,
1.81%), gate power, the drop-in abstract against A0's, the SRAM clock
arrivals against C0's and the hand-off names against D1's.

5 Release bars
==============

``signoff run --release`` ran on each level's final database of run r24
in the clone, each with its own output folder and three threads:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` runs of C0 and E0, started with the others, were ended by
the out-of-memory handler (section 1). C0's was started again at 21:56 and
passed. E0's was not started again, since its sign-off had failed. Each
``--release`` run judged the lock and passed it.

6 Not done
==========

- E0 is not signed off, so release 1.5 was not made.
- E0's first ECO round ended with 250 router violations, which its second
  round cleared (runs/e0_closure.rst, section 5.1). The ECO script checks
  that every net is routed, not that the router ended clean.
- The make can take about 45 GB in its four detailed routes, and this run
  had a swap file. Nothing in the make bounds them.
