.. ----------------------------------------------------------------------
.. run_r20.rst
.. Run r20, the release run of the C0 stepping
.. ----------------------------------------------------------------------

============================================
Run r20: release run of A0, B0, D1 and C0
============================================

Run r20 is ``make signoff THREADS=8`` on a fresh clone of commit 239c632 in
an empty build folder, with the locked limits beside the clone, started at
00:14. It built A0 and B0 and, beside them, D1 from B0's netlist and C0
from B0's sources, each at its pinned six threads. It is not release 1.4:
its A0 and B0 databases are not release 1.2's, and D1's part needed a
second start (below). Release 1.3 (runs/release_1.3.rst) stays the latest
release.

Three detailed routes and the ECO rounds of three levels did not fit in
48 GB at once. A watch script outside the project paused the route or ECO
session of the lowest level (C0, then D1) with SIGSTOP while less than 5 to
13 GB of memory was free, and resumed it later. A paused session computes
the same result, only later. The kernel's out-of-memory handler still ended
D1's ECO round at 01:48, and ``make signoff-d1-all`` was started again in
the same clone at 02:10, from D1's routed database of the run. C0's record
row was not yet committed when the run began, so runs/signoff.csv was taken
from commit d90db90 into the clone before C0's sign-off step, with no other
file changed.

A0 and B0
=========

A0 and B0 pass sign-off with release 1.2's figures (setup +12.6 ps at SS,
hold +0.45 ps and +0.63 ps at FF, 146.6 mW, IR drop 1.69%), and their own
checks pass as before: scan shift, the reset run, ``BASE LAYERS MATCH``
with the layer comparison's failing cases, the exception list generated
again (99 nets, none left off) and the gate count of each change. The
floorplan check fails on the placed-cell target alone, which stands in
signoff/pending.

.. code-block:: text

   SIGNOFF PASS iasi_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iasi_scr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL 55328 placed cells where about 50,000 are planned

``make levels-unchanged`` fails. A0's tree stage, which in commit 239c632
still used the tool's ``optimize_mirroring``, turned the hold buffer
``hold6334`` at (310.176, 2.700) um to MY where release 1.2 has R0, from a
placed database equal to release 1.2's (MD5 a5ae85b1). Every later A0 and
B0 database differs by that one orientation:

.. code-block:: text

   build/flow/final.odb: FAILED
   build/b0/final.odb: FAILED
   sha256sum: WARNING: 2 computed checksums did NOT match

Commit b8a4f67 gives A0's tree stage the fixed-order mirroring pass that D1
and C0 already had, and its tree stage on the same placed database (run
rep-12) gives release 1.2's tree-stage database bit for bit (MD5 d55f6430),
from which release runs r16 to r19 built release 1.2's final databases.
No full run of commit b8a4f67 was made.

D1
==

D1's part (d1-5 in the runs table) has the fixed-order mirroring pass in
its tree stage from commit 52dc125, so its tree stage differs from release
1.3's by the two hold buffers that the tool's pass had turned. Its ECO
round was ended by the out-of-memory handler and run again with ``make
signoff-d1-all``. It signs off, and its figures are run d1-3's:

.. code-block:: text

   SIGNOFF PASS iasi_scr_d1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.00724 hold_slack_ns=0.00084 power_mw=147.17 ir_drop_pct=1.779
   port_skew_ns=0.0214 clock_slew_ps=56.3 placed_cells=55764
   SCAN SHIFT PASS: 17 chains, 13057 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset

C0
==

C0's part (c0-7 in the runs table) is the first whole run of C0 with both
ECO rounds. Sign-off fails on one hold path:

.. code-block:: text

   SIGNOFF FAIL iasi_scr_c0 (not signed off): 28 passed; failed: slack
   fail hold/func/FF: -0.000751 ns (at least 0), u_siphash/g_tuple[3].q[63]$_DFF_P_/QN
        to u_siphash/g_tuple[4].q[63]$_DFF_P_/D; 1 of 27409 endpoints miss
   setup_slack_ns=0.01134 power_mw=66.622 ir_drop_pct=0.592 port_skew_ns=0.0350
   clock_slew_ps=55.7 placed_cells=54603

It is the SipHash hop of run c0-4 (runs/c0_closure.rst, section 4), -0.5 ps
after the first ECO round. The second round found it at -0.48 ps and its
repair reported every endpoint at +8.0 ps or more after six hold buffers,
yet the final database has no buffer on the hop: the data path is still
the launching flop's QN and one inverter, and the miss is 0.75 ps. Why the
repair's fix of this endpoint does not reach the final database was not
found in this session. Run c0-3 passed on the same hop with +0.05 ps, so C0
stands signed off by run c0-3 alone.

C0's own checks in the make pass, with their failing cases, and its
flood window repeats run c0-3's:

.. code-block:: text

   figures: power_mw=121.39                      (SYN-flood window, power and ir pass)
   LOCKSTEP PASS 12 runs, 63 s
   the lockstep run failed on C0 with the context read gate on wen, as expected
   macro_gate_power failed on the missing SRAM row as expected
   SCAN SHIFT PASS: 17 chains, 13055 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   check_floorplan: all targets met
   TRUNK SKEW PASS: tap to tap skew 12.3 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 9.2 ps at the fast corner against 15.0 ps
   clock_trunk_report failed on the weakened C0 tap as expected
   DROP-IN PASS: build/c0/views/iasi_scr.lef (C0) matches build/flow/views/iasi_scr.lef (A0):
     SIZE 436.752 BY 91.26, 857 pins, 1015 pin shapes, obstructions on 13 layers
   check_dropin failed on the moved pin and stopped on the unreadable and missing abstracts as expected
   MACRO CLOCK TABLE: 26 pins, C0 less A0 at SS from -22.6 to -4.2 ps, mean -13.9 ps
   MACRO CLOCK TABLE: 0 pins fed from another net than A0's driver
   macro_clock_arrivals and macro_clock_table failed on the SRAM clock pin without a clock as expected
   HANDOFF NAMES DISTINCT: 2 levels, 2 cell and module names and 4 library names, each in one level

The three name checks read D1's views with A0's, B0's and C0's. ``make
signoff`` ended with an error (exit 2) after 192 minutes: on A0's
placed-cell target (pending), on ``make levels-unchanged`` (pending), on
D1's first ECO round, ended by the out-of-memory handler, and on C0's
hold.

Release bars
============

``signoff run --release`` was not run on r20's databases, since C0's failed
sign-off and A0's and B0's differ from release 1.2's. On run c0-3's
database, with which C0 is signed off, it passes, the record check
included:

.. code-block:: text

   SIGNOFF PASS iasi_scr_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
