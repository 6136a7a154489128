.. ----------------------------------------------------------------------
.. release_1.4.rst
.. Release 1.4: the release run and what it hands over
.. ----------------------------------------------------------------------

==================================
Release 1.4: run r23 and hand-off
==================================

Release 1.4 is commit 95eef10, which added this record as runs/release.rst;
release 1.5 moved it to its present name. It carries A0, B0, D1 and
C0. Run r23 is ``make signoff`` at the default eight threads on a fresh
clone of commit 7376a97, in an empty build folder and with an empty home
folder, and took 157 minutes (10:15 to 12:52). It built A0 and B0 and,
beside them, D1 from B0's netlist and C0 from B0's sources, each at its
pinned six threads. Between commit 7376a97 and the commit of this record
only the documents, the run records and the layout picture changed.

At 11:21 the kernel's out-of-memory handler ended D1's ECO round. A0's
sign-off, C0's second ECO round and D1's ECO round were running together,
and the machine had 6 GB of its 48 GB left. The make went on with the other
levels. D1's part was resumed in the same clone with ``make
signoff-d1-all`` at 11:51, once C0's ECO round had ended, and it ran D1's
ECO round again from the make's own routed database and finished at 12:45.
The make's last steps, C0's checks against A0 and the hand-off names, ran
after that, and the name check read D1's views of the resumed part. The make ended with an
error (exit 2) for two reasons, D1's ended ECO round and A0's placed-cell
target, which stands in signoff/pending:

.. code-block:: text

   /bin/bash: line 1:  1100 Killed   FLOW_LEVEL=d1 openroad -no_init -threads 6 -exit flow/eco.tcl
   make[2]: *** [Makefile:174: build/d1/13_eco.odb] Error 1
   FAIL 55328 placed cells where about 50,000 are planned

Every sign-off run of the make and of the resumed D1 part passed:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1 Figures
=========

Table 1 gives sign-off's figures for each level in run r23. Every timing,
power and IR figure rests on the SRAMs' typical-only views, so it is an
estimate.

Table 1. Sign-off figures of run r23.

=======================================  ==========  ==========  ==========  ==========
Figure                                   A0          B0          D1          C0
=======================================  ==========  ==========  ==========  ==========
setup at SS                              +12.6 ps    +12.6 ps    +7.2 ps     +11.3 ps
hold at FF                               +0.45 ps    +0.63 ps    +0.84 ps    +7.3 ps
power on the bench workload, TT          146.6 mW    146.6 mW    147.2 mW    66.6 mW
static IR drop, worse rail               1.69%       1.69%       1.78%       0.59%
port registers from the mean (func)      18.3 ps     18.4 ps     21.4 ps     18.4 ps
clock-pin slew at TT (limit 60 ps)       40.3 ps     40.4 ps     56.3 ps     55.7 ps
placed cells                             55,328      55,328      55,764      54,604
utilization including spares             48.2%       48.2%       48.3%       48.1%
router violations, DRC                   0, pass     0, pass     0, pass     0, pass
=======================================  ==========  ==========  ==========  ==========

C0's ``port_skew_ns`` in its sign-off record is 35.0 ps, the figure of
mode ``shift``, whose window is 500 ps. Its mode ``func`` figure is 18.4 ps
(runs/c0_closure.rst, section 8).

2 A0 and B0
===========

A0's and B0's final databases are the same files as in release 1.2, and
their layouts the same but for the GDS timestamps:

.. code-block:: text

   build/flow/final.odb: OK
   build/b0/final.odb: OK
   GDS DIGEST MATCH: 2 layouts as in runs/release_1.2_digests.txt

A0's own checks give release 1.3's lines, with the one failure of the
placed-cell target:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13054 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   FAIL 55328 placed cells where about 50,000 are planned

B0's own checks pass: scan shift through its 17 chains, ``BASE LAYERS
MATCH`` and the failing cases of the layer comparison, the exception list
generated again and equal to the committed one, and the gate count of each
change (30 and 22 spare cells).

3 D1
====

D1's figures in Table 1 are those of runs d1-3 and r20 to r22 to the last
digit given. Its own checks in the resumed part:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13057 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   TRUNK SKEW PASS: tap to tap skew 9.8 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 5.4 ps at the fast corner against 15.0 ps
   TRUNK SKEW FAIL: tap to tap skew 139.9 ps at the slow corner against 15.0 ps

The last line is the trunk check's failing case, a weakened tap. The
floorplan check on D1's final database passed with its failing cases.

4 C0
====

C0's part (c0-10 in the runs table) gives the figures of run c0-9 to the
last digit given: the second ECO round's hold check buffered the SipHash
hop, as in runs r21 and r22 (runs/c0_closure.rst, section 4). On the bench
workload C0 draws 66.6 mW, of which the 26 SRAM clock pins take 4.30 mW
(A0: 83.9 mW) and their gates 0.06 mW. The pins' mean enable share is
5.1% (keys 3.3% on average, two of the four unused on the bench, rates
3.5%, meter 1.8%, context 12.9%, install queue 3.6%). In the SYN-flood window the power and ir checks pass with 121.4 mW
and 1.70% of drop, and the 173 mA a rail is above the supply plan's
160 mA, as before.

Its own checks, each with its failing case:

.. code-block:: text

   LOCKSTEP PASS 12 runs, 58 s
   SCAN SHIFT PASS: 17 chains, 13055 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   Placed cells 54604, SLVT 6357 (11.6%)
   Spares: 49 clusters of 33 cells, 0 incomplete, 195.8 um2 (2.07% of the cell area)
   Spare coverage: farthest row point (329.5, 89.0) is 23.5 um from a set
   Tie cells: 16 on macro pins (607 pins, at most 64 a cell, farthest 9.9 um), 63 on logic
   check_floorplan: all targets met
   TRUNK SKEW PASS: tap to tap skew 12.3 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 9.2 ps at the fast corner against 15.0 ps
   DROP-IN PASS: build/c0/views/iasi_scr.lef (C0) matches build/flow/views/iasi_scr.lef (A0):
     SIZE 436.752 BY 91.26, 857 pins, 1015 pin shapes, obstructions on 13 layers
   MACRO CLOCK TABLE: 26 pins, C0 less A0 at SS from -22.6 to -4.2 ps, mean -13.9 ps
   MACRO CLOCK TABLE: 26 pins, C0 less A0 at FF from -13.8 to -0.2 ps, mean -7.2 ps
   MACRO CLOCK TABLE: 0 pins fed from another net than A0's driver

The hand-off names of D1's views are distinct from A0's, B0's and C0's
(``HANDOFF NAMES DISTINCT`` three times).

5 Release bars
==============

``signoff run --release`` ran on each level's final database of run r23,
in the clone, each with its own output folder and four threads:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, and no level has one. The
placed-cell target of A0 is the project's own check, not sign-off's, and
stays in signoff/pending with its figure.

6 Hand-off
==========

The make wrote each level's views (``make views``, ``make views-b0``,
``make views-d1``, ``make views-c0``): the GDS, the LEF abstract, the
netlist, SPEF of the slow and fast corners, the SDC of modes ``func`` and
``shift`` and one Liberty view a corner, each corner in a session of its
own and from constraints without a driving cell on the ports. A0's and B0's
views come from release 1.2's databases. D1's views name the cell
``iasi_scr_d1``, and C0's name it ``iasi_scr``, since C0 takes A0's or
B0's place. The Iasi-SCR integration notes give C0's section with the
supply currents of the bench workload and the SYN flood. runs/layout_c0-10.png
is C0's routed layout from this run (``make c0-image``).

7 Not done
==========

- D1's ECO round was ended by the out-of-memory handler and run again in
  the same clone, so D1's final database comes from the resumed part, not
  from the uninterrupted make. Its figures equal those of every earlier
  D1 run to the last digit given.
- The databases of run r23 were not compared bit for bit with those of
  runs r20 to r22, whose build folders had been deleted to free the disk.
- The make can need more memory than the machine's 48 GB when the ECO
  rounds of two levels meet a sign-off run. Nothing in the make limits it.
- Open items as in the README: A0's placed cells, the SYN-flood current,
  C0's key-commit gate, B0's exception list and the placement stage's
  repeat.

Earlier releases
================

Release 1.3 (commit c68e426, run r19) carried A0, B0 and D1, and its
record is runs/release_1.3.rst. Release 1.2 (commit 3654f72, run r18)
carried A0 and B0; its record is runs/release_1.2.rst.
