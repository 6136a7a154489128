.. ----------------------------------------------------------------------
.. e0_closure.rst
.. Runs e0-0 to e0-6, E0 closure at 769.2 ps
.. ----------------------------------------------------------------------

==========================================
Runs e0-0 to e0-6: E0 closure at 769.2 ps
==========================================

E0 is C0 closed again at 769.2 ps (Iasi-SCR block specification, section
21). It builds in build/e0 from C0's sources with e0/e0_rtl.patch, at a
pinned six threads, with E0's constraints in every stage. Run e0-0 timed
C0's release databases at E0's clock (runs/e0_first_record.rst). Runs e0-1
to e0-3 ran E0's own flow in the working build, run e0-4 is E0's part of
run r24, ``make signoff`` on a fresh clone, run e0-5 ran the fix of
e0-4's one sign-off miss in the working build, and run e0-6 is E0's part of
release run r25, in which E0 is signed off.

1 Run e0-0: C0 at 769.2 ps
==========================

C0's placed, tree-stage and global-route databases of run c0-10, timed with
E0's functional constraints, had 318 endpoints below zero at global route
and a worst slack of -110.2 ps. The families that the flow had to answer
were the meter decision loop (-97.9 ps), the counter gates behind the reset
tree (-30.4 ps), the filter entry gate enables (-9.2 ps), ``inst_ready``
into the install queue's gates (-4.7 ps), the reply (-74.2 ps) and the
SipHash half-round (-77.2 ps). The worst path of all, from the meter's
cycle-3 read select ``s3_vip``, belongs to none of the planned families.
runs/e0_first_record.rst gives the record in full.

2 Run e0-1: the first E0 flow
=============================

Run e0-1 (commit 90413be) was E0's flow without an RTL patch. Its tree stage
gave the meter loop a root of its own beside tap 2 (``clk_meter_loop``), fed
from the trunk's level-3 parent, and moved its 188 registers there as SLVT
scan flops. It then hung 14 of the 90 register clock gates again beside the
root buffer of their own tree, the key-commit gate among them (38.6 um from
its feed).

Synthesis at 769.2 ps gave the same netlist as C0's, because the flow
synthesizes without ABC's timing-driven mapping. Placement, repaired against
E0's clock with ideal clocks, ended at -62 ps in the window-end adds, whose
macro clock lead the ideal clocks leave out. After the tree stage's repair
the worst setup path was ``inst_ready`` to ``u_install_queue/u_skid_gate_0``
at -5.5 ps, with five SLVT cells on it, and hold was +1.8 ps with 2,206
hold buffers (C0: 2,892). At global route 17 endpoints failed. Table 1 gives
them by family.

Table 1. Run e0-1 at global route, setup at SS.

=======================================  ===============  ============
Family                                   Below zero       Worst, ps
=======================================  ===============  ============
1 meter decision loop                    3                -6.3
2 filter entry gate enables              1                -6.2
4 ``inst_ready`` to the install queue    3                -24.9
8 reply and checksum delta               5                -10.4
9 SipHash half-round                     5                -5.9
all endpoints                            17               -24.9
=======================================  ===============  ============

TNS was -115.7 ps. The loop's root had taken only the registers named
``s4_*`` and ``s5_*``, while synthesis names the rest of the loop's
registers after the meter's ``g_decide`` generate block
(``g_decide[0].candidate`` and ``g_decide[1].candidate``). They stayed on
tap 2's tree as LVT flops, and the three loop endpoints that failed start
there. With them the root takes 300 registers (run e0-2), 112 more than in
run e0-1.

The ``inst_ready`` paths could not close physically. The port's external
delay counts from the install queue's output registers, and the skid gate's
clock leads them by 176 ps, so at E0's clock the gate enable has 243.8 ps
of clock where the registers have 420.2 ps. Five SLVT cells already stood
on the path. The fixes for run e0-2 were the RTL patch of the specification,
section 21.8, which takes ``inst_ready`` off the queue's three gate enables,
and the loop's rule widened to the ``g_decide`` names (commits c3fec34 and
a9d63c3). The run was stopped after global route.

3 Run e0-2: the patch and the whole loop on its root
====================================================

Run e0-2 (commit a9d63c3) put 300 loop registers on the loop's root and
hung 19 register gates again. The tree stage ended at +12.7 ps setup and
+4.0 ps hold, with 2,170 hold buffers (523 on scan inputs, 614 on data
inputs and 1,033 elsewhere), 48.1% utilization, a balance target of
396.0 ps and every port register within 24 ps of the mean arrival (limit
38.5 ps). SLVT cells were 14.27% of the cells at placement and 14.19% after
the tree.

Global route had no overflow, and 23 endpoints failed (WNS -46.5 ps, TNS
-356.4 ps). Table 2 gives them by family. The loop closed at +8.0 ps, the
``inst_ready`` family (now to the install queue's data input) at +4.8 ps,
and every gate family kept positive slack.

Table 2. Run e0-2 at global route, setup at SS.

=======================================  ===============  ============
Family                                   Below zero       Worst, ps
=======================================  ===============  ============
1 meter decision loop                    0                +8.0
4 ``inst_ready``                         0                +4.8
7 window-end adds after the rate read    2                -3.1
8 reply and checksum delta               15               -46.5
9 SipHash half-round                     5                -8.2
11 other                                 1                -7.1
all endpoints                            23               -46.5
=======================================  ===============  ============

The worst path runs from ``u_context_ring/s15_word[88]``, an ``SDFHx1``
with its one weak output driving a long net, into
``u_reply/s16_csum_delta[9]``. The placement-stage repair saw the net at the
placement estimate. C0's ECO rounds closed the same kind of miss at global
route (-46.1 ps in C0's own run c0-10), and the ECO round resizes the
driver and buffers the net on the routed parasitics, so the run went on to
detailed routing.

4 Run e0-3: detailed routing
============================

Run e0-3 continued run e0-2's databases in the working build. Detailed
routing ended with no violation, and extraction had finished, when the
machine stopped in the first ECO round. Its logs and databases were lost
with the machine, and no figure after global route was read.

5 Run e0-4: run r24
===================

Run e0-4 is E0's part of run r24 (``make signoff`` on a fresh clone
of commit 9765766, runs/run_r24.rst). Its stages to global route gave run
e0-2's figures to the last digit (tree stage +12.7 ps and +4.0 ps, 2,170
hold buffers, global route -46.5 ps and -356.4 ps TNS). Detailed routing
took the worst setup slack to -21.0 ps, with -66.4 ps of TNS and -9.6 ps of
hold at FF:

.. code-block:: text

   12_route setup WNS   -21.0 ps  TNS     -66.4 ps  hold WNS    -9.6 ps  TNS     -56.9 ps

5.1 First ECO round
-------------------

The first ECO round's setup repair closed the nine failing endpoints with
six threshold-voltage swaps, and its hold repair inserted 493 and then 29
buffers. Its detailed routing then stopped twice on kept pins that had
lost their access points:

.. code-block:: text

   [ERROR DRT-1231] Pin u_filter/g_entry\[47\].tuple\[94\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_filter/g_entry\[12\].tuple\[34\]$_DFF_P_/SI does not have access point
   ECO: attempt 1 stopped on 2 pins without access; wires of 1763 nets around them and beside the changed cells destroyed
   ECO: attempt 2 stopped on 1 pins without access; wires of 24 nets around them and beside the changed cells destroyed

The third attempt ran its 25 iterations and ended with 250 violations
(104 recheck markers, 56 shorts, 46 end-of-line keep-outs, 23 metal
spacing, 15 cut spacing and 6 end-of-line spacing), which it had reached
by the fifth iteration. The later iterations took no time, so the router
no longer worked on them. The script checks that every net is routed,
not that the router ended clean, so the round wrote its database with the
violations in it. Timed on its own extraction, the round left +9.4 ps of
setup and +5.1 ps of hold.

5.2 Second ECO round
--------------------

The second round changed 31 cells (31 hold buffers), and its detailed
routing, which starts from every marker in the block, cleared the first
round's 250 violations:

.. code-block:: text

   ECO: 31 new, resized or moved cells; 31 changed nets and 31 new nets
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 64 nets rerouted

Sign-off's own router check and DRC then passed on the final database
(section 5.3). A retry that destroys every signal wire and routes the block
again on the kept guides, as a fix for the first round, was started on a
copy of run e0-4's routed database in the working build and stopped once
the second round had routed clean, so it has no result and is not in the
flow.

5.3 Sign-off
------------

E0's sign-off in run r24 failed on two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1976 s
           fail slew/func/TT: 60.489 ps (at most 60), u_intake/s1_ts[17]$_DFF_P_/CLK; 3 of 13063 pins over
           fail slew/shift/TT: 60.489 ps (at most 60), u_intake/s1_ts[17]$_DFF_P_/CLK; 3 of 13063 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iasi_scr_e0: run once with --record, and commit it
   SIGNOFF FAIL iasi_scr_e0 (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The three pins are registers of ``u_intake`` on
``clknet_4_7__leaf_clk_tap_1``. The net's ``BUFx12`` stands about 30 um
across and 30 to 42 um below its 16 loads, and 15 of them are above 60 ps
at SS (64.9 ps at the worst, 60.5 ps at TT). D1 met the same kind of miss
with a buffer at each slow pin above 65 ps at SS, but here the SS slew
runs only 7% above TT, so that limit would leave these pins. The fix,
flow/e0_eco_clock.tcl, gives the slow pins of each clock net one
``BUFx12`` at their centre, on pins above 60 ps at SS, in both ECO rounds.
The record check failed because no E0 database had passed before, so
runs/signoff.csv has no E0 row yet.

Every other check passed. Table 3 gives sign-off's figures.

Table 3. Sign-off figures of E0, run e0-4, against C0, run c0-11.

=======================================  ================  ================
Figure                                   C0, c0-11         E0, e0-4
=======================================  ================  ================
clock period                             833.3 ps          769.2 ps
setup at SS, mode ``func``               +11.3 ps          +7.9 ps
hold at FF                               +7.3 ps           +8.0 ps
power on the bench workload, TT          66.6 mW           67.3 mW
static IR drop, bench workload           0.59%             0.65%
port registers from the mean, ``func``   18.4 ps           26.5 ps
port registers from the mean, ``shift``  35.0 ps           26.5 ps
clock-pin slew at TT (limit 60 ps)       55.7 ps           60.5 ps
mean ``clk`` insertion delay at SS       366 ps            351 ps
placed cells                             54,604            54,707
utilization including spares             48.1%             48.2%
SLVT share of standard cells             11.6%             14.1%
router violations, DRC                   0, pass           0, pass
=======================================  ================  ================

The shift-mode port figure falls from C0's 35.0 ps to 26.5 ps, because the
key-commit gate is hung again beside its root buffer. runs/e0_paths_e0-4.rst
gives the worst setup and hold paths. The worst setup path runs from the
rate macro ``u_meter/u_ram_rate0`` to ``u_meter/s4_limit_end[28]``, a
window-end add, where the macro's clock leads the capturing register on the
meter loop's root by 67 ps.

5.4 Own checks
--------------

E0's own checks in run r24 passed, each with its failing case:

.. code-block:: text

   LOCKSTEP PASS 12 runs, 65 s
   SCAN SHIFT PASS: 17 chains, 13055 flops, 1592 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   Placed cells 54707, SLVT 7690 (14.1%)
   Spares: 49 clusters of 33 cells, 0 incomplete, 195.8 um2 (2.06% of the cell area)
   Spare coverage: farthest row point (329.5, 89.0) is 23.5 um from a set
   Tie cells: 16 on macro pins (607 pins, at most 64 a cell, farthest 9.9 um), 63 on logic
   check_floorplan: all targets met
   TRUNK SKEW PASS: tap to tap skew 14.3 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 9.8 ps at the fast corner against 15.0 ps

Its checks against the other levels, run after them, also passed:

.. code-block:: text

   DROP-IN PASS: build/e0/views/iasi_scr.lef (E0) matches build/flow/views/iasi_scr.lef (A0):
     SIZE 436.752 BY 91.26, 857 pins, 1015 pin shapes, obstructions on 13 layers
   MACRO CLOCK TABLE: 26 pins, E0 less C0 at SS from -0.8 to +3.5 ps, mean +2.0 ps
   MACRO CLOCK TABLE: 26 pins, E0 less C0 at FF from -1.0 to +2.5 ps, mean +1.1 ps
   MACRO CLOCK TABLE: 0 pins fed from another net than C0's driver
   HANDOFF NAMES DISTINCT: 2 levels, 2 cell and module names and 4 library names, each in one level

The lockstep run compares C0's sources with E0's patched sources on every
bench run at 769.2 ps, with every output equal. The trunk skew at SS is
14.3 ps, within the specification's 15 ps by 0.7 ps (C0: 12.3 ps).

Table 4 gives the power of the two windows at TT and the current that
each draws from a rail at 0.7 V. The SYN-flood window is the ring run's
flood found again at 769.2 ps, 7,500 to 12,800 ns, 6,883 clock edges
(cycles 9,740 to 16,622), each with a SYN in stage 2.

Table 4. Power, supply current and static drop of E0, run e0-4.

==================================  ========  ==========  ===========  ========
Window                              Power     Current     SRAM clock   Drop
                                              a rail      pins
==================================  ========  ==========  ===========  ========
bench workload, 108,359 cycles      67.3 mW   96 mA       4.37 mW      0.65%
SYN flood, 7,500 to 12,800 ns       127.5 mW  182 mA      34.9 mW      1.81%
==================================  ========  ==========  ===========  ========

C0 draws 66.6 mW (95 mA) and 121.4 mW (173 mA) in its windows at 833.3 ps.
The flood's drop of 1.81% (12.7 mV) is within the 2.0% limit, and its
current is above the 160 mA a rail of the supply plan, as C0's is.

6 Run e0-5: the clock-slew fix
==============================

Run e0-5 builds E0 with commit 2603bc0 in the working build, from run
e0-4's routed database, since the stages up to detailed routing have the
same inputs. Its first ECO round gave the 15 slow pins their buffer:

.. code-block:: text

   clock slew: 15 register clock pins of clknet_4_7__leaf_clk_tap_1 over 60.0 ps at SS, buffer clk_slew_1
   clock slew: 1 clock nets with register clock pins over 60.0 ps at SS buffered

Its detailed routing stopped on DRT-1231 twice, as run e0-4's did, and the
third attempt ended with 245 violations, which the second round cleared
(0 violations, 68 nets rerouted). Its clock script found no pin above
60 ps at SS. The first round left +9.0 ps of setup
and +5.1 ps of hold on its own extraction. Sign-off of the final database,
run with ``--record``, passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 742 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iasi_scr_e0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 5 gives the figures of the two runs side by side.

Table 5. Run e0-5 against run e0-4.

=======================================  ============  ============
Figure                                   e0-4          e0-5
=======================================  ============  ============
setup at SS, mode ``func``               +7.9 ps       +8.1 ps
hold at FF                               +8.0 ps       +8.0 ps
clock-pin slew at TT (limit 60 ps)       60.5 ps       47.4 ps
port registers from the mean, ``func``   26.5 ps       26.5 ps
power on the bench workload, TT          67.35 mW      67.35 mW
static IR drop, bench workload           0.65%         0.65%
placed cells                             54,707        54,712
trunk skew at SS and FF                  14.3, 9.8 ps  14.3, 9.8 ps
=======================================  ============  ============

The floorplan check passed on the final database (``Placed cells 54712,
SLVT 7690 (14.1%)``, ``check_floorplan: all targets met``). The SYN-flood
run gave 127.5 mW and 1.81% of drop, as in run e0-4. Run e0-5 ran
in the working build, not from a fresh clone, so it is not a release run.
E0's own checks other than the floorplan, the trunk skew and the SYN-flood
run were not run again on its database.

7 Run e0-6: release run r25
===========================

Run e0-6 is E0's part of release run r25, ``make signoff`` on a fresh
clone of commit 4b9d735 (runs/release.rst). Its stages to global route
gave run e0-2's figures (-46.5 ps and -356.4 ps of TNS at global route),
and its first ECO round buffered the same 15 clock pins as run e0-5:

.. code-block:: text

   clock slew: 15 register clock pins of clknet_4_7__leaf_clk_tap_1 over 60.0 ps at SS, buffer clk_slew_1
   ECO: 533 new, resized or moved cells; 530 changed nets and 527 new nets
   [ERROR DRT-1231] Pin u_filter/g_entry\[47\].tuple\[94\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_filter/g_entry\[12\].tuple\[34\]$_DFF_P_/SI does not have access point
   ECO: attempt 1 stopped on 2 pins without access; wires of 1765 nets around them and beside the changed cells destroyed
   [ERROR DRT-1231] Pin u_filter/g_entry\[3\].tuple\[82\]$_DFF_P_/SE does not have access point
   ECO: attempt 2 stopped on 1 pins without access; wires of 24 nets around them and beside the changed cells destroyed

The third attempt ended with 245 violations, as in run e0-5, and the
second round (32 cells) cleared them (0 violations, 68 nets rerouted).
Sign-off passed with the record check judged against the row that run
e0-5 wrote:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iasi_scr_e0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run e0-5's in Table 5 to the last digit given: setup
+8.1 ps at SS, hold +8.0 ps at FF, clock-pin slew 47.4 ps at TT, port
registers 26.5 ps from the mean in both modes, 67.35 mW and 0.65% on the
bench workload, 127.5 mW and 1.81% in the SYN flood, 54,712 placed cells,
48.2% utilization, 14.1% SLVT cells, and trunk skew 14.3 ps at SS and
9.8 ps at FF. Every own check passed with its failing case
(runs/release.rst, section 4), and ``signoff run --release`` passed on its
final database (section 6 there). runs/e0_paths_e0-6.rst gives its worst
paths, the same setup path as run e0-4's with +8.1 ps, and
runs/layout_e0-6.png its layout.

8 Before and after by family
============================

Table 6 gives each family's worst setup slack at SS in ps, from the
first record (run e0-0, C0's global-route database at 769.2 ps), C0's final
database of run c0-11 at its own clock and at E0's, and E0's final
database of run e0-4, all with extracted parasitics for the final
databases (``make e0-families`` with ``STAGE=final``, ``SDC`` naming C0's
constraints for its own clock). The number of endpoints below zero is in
parentheses.

Table 6. Worst setup slack by family, ps.

=======================================  ===============  ============  ============  ============
Family                                   e0-0, global     C0 final,     C0 final,     E0 final,
                                         route, 769.2     833.3         769.2         769.2
=======================================  ===============  ============  ============  ============
1 meter decision loop                    -97.9 (63)       +11.3         -52.8 (45)    +23.8
2 filter entry gate enables              -9.2 (4)         +64.4         +0.3          +62.4
3 counter gates behind the reset tree    -30.4 (12)       +83.0         +18.9         +106.4
4 ``inst_ready``                         -4.7 (1)         +50.6         +18.5         +34.7
5 SRAM clock gate enables                -3.7 (1)         +104.8        +40.7         +99.5
6 other clock-gate enables               +203.8           +322.3        +258.2        +218.1
7 window-end adds after the rate read    --               --            --            +7.9
8 reply and checksum delta               -74.2 (17)       +17.5         -46.6 (16)    +19.9
9 SipHash half-round                     -77.2 (147)      +12.1         -52.0 (52)    +13.8
10 ports                                 +54.9            +103.3        +71.2         +74.6
11 other                                 -110.2 (73)      +29.4         -34.7 (38)    +38.2
all endpoints                            -110.2 (318)     +11.3         -52.8 (151)   +7.9
=======================================  ===============  ============  ============  ============

In E0 the ``inst_ready`` family ends at the install queue's data inputs,
because the RTL patch takes the port off the gate enables, and C0's ends
at ``u_skid_gate_0``. Family 7 counts paths from a rate or meter state
macro. In C0's final database and in run e0-0 at global route each such
endpoint has a worse path from the read select ``s3_vip`` (family 11), so
the family has no endpoint of its own there. In E0 the macros' clock leads
their registers, and the worst path to ``u_meter/s4_limit_end[28]`` starts
at ``u_meter/u_ram_rate0`` (+7.9 ps), the block's worst setup path in this
count. SLVT cells are 14.06% of E0's 54,707 standard cells in the final
database (C0: 11.64%).

9 Not checked
=============

The logs of runs e0-1 to e0-3 were lost with the machine that ran them, so
their figures here are those read from the stage reports at the time, and
no tool line of theirs is quoted. The family counts come from the project's
own script, with the derates of each level's constraints, and not from
sign-off.
