.. ----------------------------------------------------------------------
.. run_r22.rst
.. Runs r21 and r22, release runs with C0's hold check
.. ----------------------------------------------------------------------

===================================================
Runs r21 and r22: release runs with C0's hold check
===================================================

Runs r21 and r22 are ``make signoff THREADS=8`` on fresh clones in empty
build folders, with the locked limits beside the clone, of commit 5d63e4e
(C0's hold check at the end of each ECO round) and commit b2d1195 (the
check's buffers named legally). Neither is release 1.4, and release 1.3
(runs/release_1.3.rst) stays the latest release.

1 Run r21
=========

Run r21 ran whole. A0 and B0 rebuilt release 1.2's files, so A0's tree
stage with the fixed-order mirroring pass of commit b8a4f67 gave release
1.2's tree-stage database again (MD5 d55f6430) and every later one:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/flow/final.odb: OK
   build/b0/final.odb: OK
   GDS DIGEST MATCH: 2 layouts as in runs/release_1.2_digests.txt

D1's final database is run r20's file. ``signoff run --release`` passed on
r21's A0 and D1 databases:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

C0's part (c0-8) repeated run r20's C0 bit for bit up to the first ECO
round's database. The second round's hold check buffered the SipHash hop
that r20 had missed, and sign-off's timing passed (setup +11.3 ps at SS,
hold +7.3 ps at FF). Every check that reads the netlist failed, because the
buffer's name began with a digit (runs/c0_closure.rst, section 4):

.. code-block:: text

   SIGNOFF FAIL iasi_scr_c0 (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
     crossings, power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Run r22
=========

Run r22 started at 06:30 on commit b2d1195. Its A0 part signed off again,
and its placed and routed databases of every level equal r21's. At 07:50
the kernel's out-of-memory handler ended C0's second ECO round, which a
watch script outside the project had paused to let D1's ECO round and A0's
sign-off go on. Soon after, the machine's disk filled, with the build
folders of runs r19 to r22 on it. The steps then running failed: D1's
sign-off (13 of 29 items passed) and the writing of B0's GDS, which was
left cut short at 49 MB. The old build folders were removed, and at 08:19
``make signoff`` was started again in the same clone. It signed off A0 and
D1 again, and failed B0's DRC and LVS on the cut-short GDS, which the make
had taken as built, since its stamp was written:

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: build/b0/final.gds is not a readable layout: Unexpected end-of-file (position=49430512, ...)
   SIGNOFF FAIL iasi_scr_b0 (not signed off): 28 passed; failed: drc, lvs

The out-of-memory handler ended B0's release bar on r21's database at
08:22 and C0's second ECO round once more at 08:35, with A0's and B0's
sign-offs running beside it. C0's part was started again alone (``make
signoff-c0-all``) at 08:58, B0's finishing stage was run again to write its
GDS, and B0's release bar was started again on r21's database.

With B0's GDS written again, A0's and B0's final databases and layouts are
release 1.2's:

.. code-block:: text

   build/flow/final.odb: OK
   build/b0/final.odb: OK
   GDS DIGEST MATCH: 2 layouts as in runs/release_1.2_digests.txt

B0's sign-off was not run again on it in r22.

D1's own checks in r22 pass, with the failing case of its trunk check:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13057 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   Tie cells: 16 on macro pins (607 pins, at most 64 a cell, farthest 10.1 um), 64 on logic
   check_floorplan: all targets met
   TRUNK SKEW PASS: tap to tap skew 9.8 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 5.4 ps at the fast corner against 15.0 ps
   clock_trunk_report failed on the weakened tap as expected

C0's part (c0-9), started again alone from its second ECO round, took
the hold check's one buffer on the SipHash hop, as in r21, and signs off:

.. code-block:: text

   SIGNOFF PASS iasi_scr_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.01134 hold_slack_ns=0.007295 power_mw=66.622 ir_drop_pct=0.592
   placed_cells=54604 port_skew_ns=0.0350 clock_slew_ps=55.71 utilisation_pct=48.08

``signoff run --release`` passes on c0-9's database, and B0's release
bar, run again on r21's B0 database (release 1.2's file), passes too:

.. code-block:: text

   SIGNOFF PASS iasi_scr_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Repeats
=========

The databases of the three fresh clones agree bit for bit wherever their
inputs did. A0's placed, tree-stage, routed and final databases in r21 and
r22 are release 1.2's files. D1's and C0's placed, tree-stage and routed
databases in r20, r21 and r22 are the same files, and so is C0's first ECO
round. D1's final database is the same file in all three. The placement
stage's ``optimize_mirroring`` therefore gave one result in every run,
which shows no difference but does not prove that it repeats.

4 Not done
==========

- Release 1.4 is not made. No single run of ``make signoff`` from a fresh
  clone signed off all four levels, since r22's first pass was ended by
  the full disk and its C0 part by the out-of-memory handler.
- A fresh-clone run must leave room for its own build folder, about 19 GB,
  and should not share the machine with sign-off runs of another clone.
