.. ----------------------------------------------------------------------
.. release.rst
.. Release 1.5: the release run and what it hands over
.. ----------------------------------------------------------------------

==================================
Release 1.5: run r25 and hand-off
==================================

Release 1.5 is the commit that adds this record. It carries A0, B0, D1, C0
and E0. Run r25 is ``make signoff`` at the default eight threads on a fresh
clone of commit 4b9d735, in an empty build folder and with an empty home
folder, started at 23:27 and ended at 03:44, 4 hours 17 minutes. It built A0 and B0 and,
beside them, D1, C0 and E0, each at its pinned six threads. Its parts are
b0-36 (B0), d1-10 (D1), c0-12 (C0) and e0-6 (E0) in the runs table.
Between commit 4b9d735 and the commit of this record only the documents,
the run records, the digests file and the layout picture changed.

A copy of the locked limits stood beside the clone, so every sign-off run
of the make judged the lock. The make ended with an error (exit 2) for one reason, A0's placed-cell
target, which is the project's own floorplan check and stands in
signoff/pending. No step was ended or run again:

.. code-block:: text

   FAIL 55328 placed cells where about 50,000 are planned
   make[1]: *** [Makefile:856: signoff-a0-b0] Error 1
   make: *** [Makefile:839: signoff] Error 1

Every sign-off run of the make passed, each with the lock judged:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_e0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1 Memory
========

A 24 GB swap file was added before the run, and the memory and swap in use
were read every 30 seconds. From 23:58 to 00:05 the detailed routes of A0,
D1, C0 and E0 ran together with the make alone on the machine, and the
memory in use reached 47.7 GB of the machine's 48.3 GB (0.7 GB available
at 00:04), with no swap in use. At 01:02 the ``--release`` runs of A0 and
D1 (section 6) were started beside the make, during E0's first ECO round
and B0's sign-off, and the swap in use then reached 8.0 GB (01:13), with
0.3 GB of memory available at 01:07. It was back under 0.5 GB by 02:35. From
02:08 to 02:53 the project's CI run (``.ci/run`` on another clean clone of
commit 4b9d735, which passed) also ran beside the make. No process was
ended by the out-of-memory handler. The ECO lock ran the ECO
rounds one at a time. Nothing in the make bounds the four detailed routes,
which fit the machine's memory in this run by less than 1 GB, as read every
30 seconds.

2 Figures
=========

Table 1 gives sign-off's figures for each level in run r25. Every timing,
power and IR figure rests on the SRAMs' typical-only views, so it is an
estimate. E0 is timed at 769.2 ps, the other levels at 833.3 ps, so E0's
port-register limit is 38.5 ps against the others' 41.7 ps.

Table 1. Sign-off figures of run r25.

=======================================  ==========  ==========  ==========  ==========  ==========
Figure                                   A0          B0          D1          C0          E0
=======================================  ==========  ==========  ==========  ==========  ==========
setup at SS                              +12.6 ps    +12.6 ps    +7.2 ps     +11.3 ps    +8.1 ps
hold at FF                               +0.45 ps    +0.63 ps    +0.84 ps    +7.3 ps     +8.0 ps
power on the bench workload, TT          146.6 mW    146.6 mW    147.2 mW    66.6 mW     67.35 mW
static IR drop, worse rail               1.69%       1.69%       1.78%       0.59%       0.65%
power and drop in the SYN flood, TT      --          --          --          121.4 mW,   127.5 mW,
                                                                             1.70%       1.81%
port registers from the mean (func)      18.3 ps     18.4 ps     21.4 ps     18.4 ps     26.5 ps
clock-pin slew at TT (limit 60 ps)       40.3 ps     40.4 ps     56.3 ps     55.7 ps     47.4 ps
placed cells                             55,328      55,328      55,764      54,604      54,712
utilization including spares             48.2%       48.2%       48.3%       48.1%       48.2%
router violations, DRC                   0, pass     0, pass     0, pass     0, pass     0, pass
=======================================  ==========  ==========  ==========  ==========  ==========

3 A0, B0, D1 and C0
===================

A0, B0, D1 and C0 give the figures of release 1.4 (runs/release_1.4.rst)
to the last digit given, and their own checks pass, each with its failing
case:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   Placed cells 55328, SLVT 6835 (12.4%)
   FAIL 55328 placed cells where about 50,000 are planned
   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   BASE LAYERS MATCH
   PASS: the generated list equals signoff/iasi_scr_b0.except.toml
   PASS change 2: 22 spare cells (1 flops), at most 30
   PASS change 1: 30 spare cells (0 flops), at most 30
   SCAN SHIFT PASS: 17 chains, 13057 flops, 1592 edges at 10 ns
   Placed cells 55764, SLVT 6322 (11.3%)
   check_floorplan: all targets met
   TRUNK SKEW PASS: tap to tap skew 9.8 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 5.4 ps at the fast corner against 15.0 ps
   LOCKSTEP PASS 12 runs, 63 s
   SCAN SHIFT PASS: 17 chains, 13055 flops, 1592 edges at 10 ns
   Placed cells 54604, SLVT 6357 (11.6%)
   check_floorplan: all targets met
   TRUNK SKEW PASS: tap to tap skew 12.3 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 9.2 ps at the fast corner against 15.0 ps
   DROP-IN PASS: build/c0/views/iasi_scr.lef (C0) matches build/flow/views/iasi_scr.lef (A0):
     SIZE 436.752 BY 91.26, 857 pins, 1015 pin shapes, obstructions on 13 layers
   MACRO CLOCK TABLE: 26 pins, C0 less A0 at SS from -22.6 to -4.2 ps, mean -13.9 ps

The lines are in the make's order: A0, B0, D1, C0. A0's placed-cell
target fails as in every run since r13. D1's and C0's reset runs passed
with the lines above, and C0's SYN-flood run gave 121.4 mW and 1.70% of
drop, 173 mA a rail, above the supply plan's 160 mA as before. The hand-off
names of D1's views are distinct from A0's, B0's and C0's, and E0's from
D1's (``HANDOFF NAMES DISTINCT`` four times).

4 E0
====

E0's part e0-6 gave run e0-5's figures to the last digit given
(runs/e0_closure.rst, section 7). Its stages to global route repeated run
e0-2's (-46.5 ps at global route), and its first ECO round gave the 15
slow clock pins of ``clknet_4_7__leaf_clk_tap_1`` their buffer:

.. code-block:: text

   clock slew: 15 register clock pins of clknet_4_7__leaf_clk_tap_1 over 60.0 ps at SS, buffer clk_slew_1
   [ERROR DRT-1231] Pin u_filter/g_entry\[47\].tuple\[94\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_filter/g_entry\[12\].tuple\[34\]$_DFF_P_/SI does not have access point
   ECO: attempt 1 stopped on 2 pins without access; wires of 1765 nets around them and beside the changed cells destroyed
   [ERROR DRT-1231] Pin u_filter/g_entry\[3\].tuple\[82\]$_DFF_P_/SE does not have access point
   ECO: attempt 2 stopped on 1 pins without access; wires of 24 nets around them and beside the changed cells destroyed
   [INFO DRT-0199]   Number of violations = 245.
   ECO: 2100 nets rerouted

The first round again wrote its database with 245 router violations, which
the second round's detailed routing cleared:

.. code-block:: text

   ECO: 32 new, resized or moved cells; 32 changed nets and 32 new nets
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 68 nets rerouted

Sign-off passed with the record check judged against E0's row of
runs/signoff.csv (``PASS  record  21 of 21 items passed``). runs/e0_paths_e0-6.rst
gives the worst setup and hold paths, and runs/layout_e0-6.png is the
routed layout (``make e0-image``). E0's own checks passed, each with its
failing case:

.. code-block:: text

   LOCKSTEP PASS 12 runs, 69 s
   SCAN SHIFT PASS: 17 chains, 13055 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   Placed cells 54712, SLVT 7690 (14.1%)
   Spares: 49 clusters of 33 cells, 0 incomplete, 195.8 um2 (2.06% of the cell area)
   Spare coverage: farthest row point (329.5, 89.0) is 23.5 um from a set
   Tie cells: 16 on macro pins (607 pins, at most 64 a cell, farthest 9.9 um), 63 on logic
   check_floorplan: all targets met
   TRUNK SKEW PASS: tap to tap skew 14.3 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 9.8 ps at the fast corner against 15.0 ps
   DROP-IN PASS: build/e0/views/iasi_scr.lef (E0) matches build/flow/views/iasi_scr.lef (A0):
     SIZE 436.752 BY 91.26, 857 pins, 1015 pin shapes, obstructions on 13 layers
   MACRO CLOCK TABLE: 26 pins, E0 less C0 at SS from -0.9 to +3.5 ps, mean +2.0 ps
   MACRO CLOCK TABLE: 26 pins, E0 less C0 at FF from -1.1 to +2.5 ps, mean +1.1 ps
   MACRO CLOCK TABLE: 0 pins fed from another net than C0's driver
   HANDOFF NAMES DISTINCT: 2 levels, 2 cell and module names and 4 library names, each in one level

In the SYN-flood window (7,500 to 12,800 ns of the ring run at 769.2 ps,
6,883 clock edges) sign-off's power and ir checks passed with 127.5 mW and
1.81% of drop (12.7 mV), 182 mA a rail, above the supply plan's 160 mA.
On the bench workload, 108,359 cycles at 769.2 ps, E0 draws 67.35 mW
(96 mA a rail) with 0.65% of drop. The gate power table gives the SRAM
clock pins 4.37 mW, as in run e0-4.

5 Levels unchanged
==================

``make levels-unchanged`` held A0's and B0's final databases and layouts
to release 1.2's and D1's and C0's to release 1.4's, and its failing cases
failed as expected:

.. code-block:: text

   build/flow/final.odb: OK
   build/b0/final.odb: OK
   GDS DIGEST MATCH: 2 layouts as in runs/release_1.2_digests.txt
   build/d1/final.odb: OK
   build/c0/final.odb: OK
   GDS DIGEST MATCH: 2 layouts as in runs/release_1.4_digests.txt

E0's scripts, which D1 and C0 share, therefore leave their databases and
layouts as release 1.4 has them. No difference remains to record.

6 Release bars
==============

``signoff run --release`` ran on each level's final database of run r25,
in the clone, each with its own output folder and three threads:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_e0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A0's and D1's ran from 01:02 to 01:48 and 01:51, beside the make, B0's from
02:08 to 02:55, C0's from 02:54 to 03:41 and E0's from 03:16 to 04:04, each
started once that level's make sign-off had passed.

Each ``--release`` run judged the lock and passed it. Under the release
bars an open item fails, and no level has one. The placed-cell target of
A0 is the project's own check, not sign-off's, and stays in
signoff/pending with its figure.

7 Hand-off
==========

The make wrote each level's views (``make views``, ``make views-b0``,
``make views-d1``, ``make views-c0``, ``make views-e0``): the GDS, the LEF
abstract, the netlist, SPEF of the slow and fast corners, the SDC of modes
``func`` and ``shift`` and one Liberty view a corner, each corner in a
session of its own and from constraints without a driving cell on the
ports. D1's views name the cell ``iasi_scr_d1``. C0's and E0's name it
``iasi_scr``, since each takes A0's or B0's place, and E0's Liberty views
are timed at 769.2 ps. The Iasi-SCR integration notes give C0's and E0's
sections with the supply currents of the bench workload and the SYN flood.
runs/release_1.5_digests.txt holds the SHA-256 of E0's final database and
the digest of its layout from this run (``make levels-record``). After the release,
``make levels-unchanged`` compares E0's final database and layout with
them too; in run r25's clone it gave ``build/e0/final.odb: OK`` and
``GDS DIGEST MATCH: 1 layouts as in runs/release_1.5_digests.txt``.

8 Not done
==========

- E0's first ECO round ends with 245 router violations after two stops on
  three pins without access points, and only the second round's detailed
  routing clears them. The ECO script checks that every net is routed, not
  that the router ended clean (runs/e0_closure.rst, section 5.1).
- Nothing in the make bounds the detailed routes, which fit the machine's
  memory by less than 1 GB in this run (section 1).
- The ``--release`` runs were made beside the make with a swap file in
  place, and two of them used 8.0 GB of swap while the make ran.
- Open items as in the README: A0's placed cells, the SYN-flood current of
  C0 and E0, C0's key-commit gate, B0's exception list and the placement
  stage's repeat.

Earlier releases
================

Release 1.4 (commit 95eef10, run r23) carried A0, B0, D1 and C0, and its
record is runs/release_1.4.rst. Release 1.3 (commit c68e426, run r19)
carried A0, B0 and D1, and its record is runs/release_1.3.rst. Release 1.2
(commit 3654f72, run r18) carried A0 and B0; its record is
runs/release_1.2.rst.
