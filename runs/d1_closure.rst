.. ----------------------------------------------------------------------
.. d1_closure.rst
.. D1 runs d1-1 to d1-3: placement to sign-off
.. ----------------------------------------------------------------------

=====================================
D1 closure: runs d1-1 to d1-3
=====================================

D1 was built three times in build/d1 of the working checkout, each run at
D1's pinned six threads, from B0's synthesized netlist. The outline, pins,
macro rows, tie sharing and trunk are those of the Iasi-SCR block
specification, section 19. Every timing figure rests on the SRAMs'
typical-only views.

1 Run d1-1: placement and a tree that would not build
=====================================================

The first placement of the flow of commit 27342ea met every floorplan target
of the placed database. The 607 constant SRAM pins went to 16 shared tie
cells, and setup at SS read +5.6 ps with ideal clocks.

.. code-block:: text

   shared ties: 607 macro pins on 16 tie cells (at most 64 pins and 12.0 um a tie)
   worst slack max 5.6

The clock tree stage then stopped in the trunk script's caller:

.. code-block:: text

   clock trunk level taps: offset 0.00 um (0% of nominal), branches 0.00 to 0.00 um
     clk_tap_0        at (  87.75,   45.49) um   370 registers
     clk_tap_1        at (  87.75,   45.49) um     0 registers
   Error: cts.tcl, 200 key "clk_tap_1" not known in dictionary

The trunk script chose each level's offset by the smallest spread of its
branch lengths. Two taps on one site have no spread at all, so the tap level
shrank to nothing, four taps got every register and four got none, and the
tree balance found no registers below tap 1. The fix (commit 2acb9cc) takes
for each level the scale nearest to one, from 0.5 to 1.2, at which no node
moves more than 0.6 um to reach a legal site, and otherwise the scale with
the smallest move. On the same placed database the levels came out at 100%,
76.5% and 118.5% of their nominal offsets, every node within 1.1 um of its
computed point, and the tree stage read +18.3 ps of setup, 0.0 ps of hold
and 9.2 ps of tap-to-tap skew at SS.

2 Run d1-2: the full flow
=========================

Run d1-2 took the flow of commit 2acb9cc from placement to sign-off. Its
placement stage upsized 20 of 552 minimum-size drivers of nets over 25 um
on paths within 100 ps of failing, which left the placed slack at +5.6 ps.
Global routing had no overflow and read setup 27.2 ps short, on two
endpoints (TNS -33.6 ps). Both paths start at ``u_intake/s2_vip[0]`` and end
on the address of a rate macro, whose clock leaves its tap ahead of the
register tree and so arrives 248 ps before the launching register's:

.. code-block:: text

   11_route_global setup WNS   -27.2 ps  TNS     -33.6 ps  hold WNS    -6.4 ps  TNS     -30.4 ps
   Startpoint: u_intake/s2_vip[0]$_DFF_P_
   Endpoint: u_meter/u_ram_rate0/u_macro
                            -27.2   slack (VIOLATED)

Detailed routing was started on that database, since global route parts
with setup 20 to 45 ps better on this design. It ended with no violation
after four rounds (18 minutes), and the routed parasitics read +20.6 ps of
setup. The ECO round added 688 hold buffers and rerouted 1,336 nets.
Sign-off then failed on two design checks and on the missing record row:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail hold/shift/TT: -0.003196 ns (at least 0), scan_in[15] to u_intake/s1_mss_value[9]$_DFF_P_/SI
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 72.619 ps (at most 60), u_ring_node/line_word[16][1]$_DFF_P_/CLK; 2 of 13065 pins over
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for iasi_scr_d1: run once with --record, and commit it

Shift mode times a scan input from the register whose clock arrival is
nearest the mean. At TT the first flop of the chain on ``scan_in[15]`` took
its clock 36 ps after that reference, and the ECO round loads only SS and
FF, so its 8 ps hold margin did not cover TT. The slow clock edges sat at
the far ends of long tree branches: ``u_ring_node/line_word[16][1]`` lies
79 um across from the BUFx12 that drives ``clknet_2_2_0_ring_clk``, and
read 81.5 ps at SS.

3 Run d1-3: the ECO round again
===============================

Commit 5796d31 gives the ECO stage two level hooks. Ahead of the repair,
D1 buffers each register clock pin above 65 ps of slew at SS with a BUFx4
beside it, so that the repair sees the clock it adds. After the repair, the
scan inputs' first hops are repaired once more with their minimum input
delay 20 ps early, which reaches those paths alone. Run d1-3 ran the new
ECO round on d1-2's routed database:

.. code-block:: text

   clock slew: u_ring_node/line_word[16][1]$_DFF_P_/CLK 81.5 ps at SS, buffer clk_slew_1
   clock slew: u_siphash/g_key_displaced[7].q$_DFF_P_/CLK 66.8 ps at SS, buffer clk_slew_2
   clock slew: u_siphash/g_state[7].q[198]$_DFF_P_/CLK 75.3 ps at SS, buffer clk_slew_3
   ECO: 719 new, resized or moved cells; 671 changed nets and 719 new nets
   ECO: 1376 nets rerouted

``signoff run --record`` on its final database passed and wrote D1's row of
runs/signoff.csv:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS iasi_scr_d1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 1 compares the two sign-off runs.

Table 1. D1 sign-off before and after the second ECO round.

=======================================  ============  ============
Figure                                   d1-2          d1-3
=======================================  ============  ============
verdict                                  FAIL          PASS
setup at SS                              +9.4 ps       +7.2 ps
hold at FF, mode ``func``                +4.8 ps       +0.8 ps
worst hold, mode ``shift`` (TT)          -3.2 ps       +9.2 ps
clock-pin slew at TT (limit 60 ps)       72.6 ps       56.3 ps
port registers from the mean (41.7 ps)   21.5 ps       21.4 ps
static drop VDD, VSS                     1.48%, 1.78%  1.48%, 1.78%
power on the bench workload              147.2 mW      147.2 mW
placed cells                             55,733        55,764
utilization including spares             48.3%         48.3%
tap-to-tap skew, SS and FF               9.8, 5.4 ps   9.8, 5.4 ps
=======================================  ============  ============

The project's own checks of run d1-3's final database pass: the floorplan
check (utilization, aspect 2.03, pin edges and layers, macro rows, keep-outs,
routing layers, 16 tie cells on the 607 macro pins with the farthest pin at
10.1 um, eight taps clear of the macros, 55,764 placed cells, SLVT 11.3%,
spares 2.10% within 22.1 um), the trunk skew at SS and FF with its failing
case, scan shift through the 17 chains, the four-state reset run on B0's
sources and the hand-off names against A0's and B0's views. The worst
paths are in runs/paths_d1-3.rst and the layout in runs/layout_d1-3.png.

4 What was not settled
======================

The clock tree stage is not bit-repeatable. The release run's D1 part
started from the same placed database as run d1-2 (the same file) and its
tree stage gave two hold buffers at the core's west edge the other
orientation (``FN`` against ``N``), so every later database of that run
differs from d1-2's. A0's tree stage did the same once in this session, on
one hold buffer, and gave release 1.2's database on the next run from the
same placed database. The cause was not found, so each run's own sign-off
stands for its database.

The setup margin is thin. The worst path at SS (+7.2 ps) starts at the
``inst_ready`` input and ends on the enable of a clock gate of the install
queue, whose clock leaves the trunk on another branch. The worst hold path
at FF (+0.8 ps) ends behind one of the three clock-slew buffers.
