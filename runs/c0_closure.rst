.. ----------------------------------------------------------------------
.. c0_closure.rst
.. Runs c0-1 to c0-9 and rep-1 to rep-12, C0 closure
.. ----------------------------------------------------------------------

=================================================
Runs c0-1 to c0-9 and rep-1 to rep-12: C0 closure
=================================================

C0 gates each of the 26 SRAM clock pins with its own ``ICGx8DC`` and keeps
A0's outline, pins, grid, spares and trunk (Iasi-SCR block specification,
section 20). Its sources are B0's with c0/c0_rtl.patch applied, and it
builds in build/c0 at a pinned six threads. Runs c0-1 to c0-3 ran in the
working build, c0-4 to c0-6 in a clone that took c0-3's placed database.
Runs rep-1 to rep-12 ran the tree stage again and again from one placed
database to find why it did not repeat. Release runs r20 to r23 build C0
from fresh clones as c0-7 to c0-10 (runs/run_r20.rst, runs/run_r22.rst
and runs/release_1.4.rst), and c0-10 is the C0 of release 1.4.

1 Run c0-1: gates inside the register trees
===========================================

The first tree stage hung each SRAM gate on its tap before the register
trees were built. The tree builder then took the gate's clock pin as a sink
of that tap's tree, and the balance pass put its delay buffers at the root
of the tree, ahead of the gates. The key macros' clock arrived at 887 ps at
SS, behind 36 delay buffers, where A0's arrives at 245 ps:

.. code-block:: text

   244.0 ^ clk_tap_0_buffer/Y (BUFx12_ASAP7_75t_L)
   277.0 ^ clk_delay_15709/Y (BUFx4_ASAP7_75t_L)
   ...
   884.4 ^ u_key_store/u_ram_key0/u_gate/u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
   887.5 ^ u_key_store/u_ram_key0/u_macro/clk (fakeram_256x128)
   worst slack max -317.0
   worst slack min -432.0

Fix: the trunk script takes each gate's clock pin off until the register
trees are built, as A0's script does with the SRAM clock pins, and the tree
stage hangs the gates on their taps beside A0's place for the SRAM clock
buffers (commit 6402c3d). The stage was stopped there.

2 Run c0-2: pins and tap load
=============================

With the gates hung after the trees, the same placed database gave 14.9 ps
of tap-to-tap skew at SS already at the tree stage, against 9.0 ps in A0's
run r13. The late taps were 3 and 6 (240.2 and 244.6 ps, against 229.7 ps
at tap 4). Each feeds six gates, a meter-state or a context and a queue
file's two ports each, with their wires to the SRAM pins, where tap 4 feeds
none. A0's SRAM clock buffers left the same two taps late (taps 3 and 6 at
234.6 and 237.2 ps in A0's tree-stage report), and that uneven load,
together with the trunk's wiring, is the cause of A0's 15.4 ps on its final
parasitics.

The drop-in check of C0's placed abstract against A0's failed at the same
time with 1,092 differences: the pin placer had placed C0's pins next to
their loads within A0's ranges, and C0's loads lie elsewhere. C0 must keep
A0's pins exactly.

Fixes (commit 6402c3d):

- Every pin is placed at A0's layer, place and size by flow/c0_pins.tcl,
  from c0/a0_pins.tcl, which scripts/pin_places.tcl generated from A0's
  final database (``make c0-pin-places``). The pin placer is not run for
  C0.
- Once the gates hang on their taps, each tap more than 3 ps behind the
  earliest takes the next stronger buffer (``BUFx16f``, then ``BUFx24``)
  for as long as that brings it closer. The register-tree balance follows
  on the sized taps.

3 Run c0-3: first complete run
==============================

Run c0-3 (commit 6402c3d) ran from global placement to the final database.
At the tree stage taps 2, 3, 5, 6 and 7 took ``BUFx16f`` and the skew fell
to 8.4 ps at SS and 5.5 ps at FF. The tree stage added 2,892 hold buffers,
against A0's 2,566 in run r13.

.. code-block:: text

   tap arrivals at SS before sizing: 232.5 230.2 234.8 242.5 229.7 236.7 244.7 233.1
   tap arrivals at SS after sizing: 232.5 230.2 229.8 235.6 230.4 231.0 237.4 229.0

Global routing read -46.1 ps of setup at SS on a fan-out tree of the
meter's ``s3_vip[8]`` (A0's run r13: -14.5 ps). Detailed routing left
-13.4 ps and -14.2 ps of hold, and the ECO round repaired both (739 hold
buffers, 801 changed cells). The flow's final report reads +9.8 ps of setup
and +0.1 ps of hold.

Sign-off of run c0-3 (``signoff run signoff/iasi_scr_c0.toml``) passed
every check but the record, which failed because runs/signoff.csv had no
row for ``iasi_scr_c0`` yet. ``signoff run --record`` on the same database
then wrote C0's row (section 6). The figures:

.. code-block:: text

   setup_slack_ns=0.00985 hold_slack_ns=5.2e-05 power_mw=66.623
   macro_power_mw=54.398 clock_power_mw=4.913 ir_drop_pct=0.592
   clock_slew_ps=56.181 port_skew_ns=0.0348 placed_cells=54593
   utilisation_pct=48.08 die_area_um2=39857.99 drc_violations=0
   router_violations=0

The bench power is 66.6 mW against the goal's 110 mW and the plan's
estimate of about 67 mW. The power check's window is the whole workload
run, 101,664 cycles, in which 12.9% of the headers are hashed, so the SRAM
clock pins run in few cycles (section 6 gives each pin's share). The SRAM clock arrives 4.6 to 23.0 ps earlier than A0's at SS (mean
14.0 ps) and 0.1 to 14.1 ps earlier at FF (mean 7.3 ps), and every gate
hangs on the tap that fed A0's buffer for its pin (``make
c0-macro-clocks``). The gates' enables meet their clock-gating checks with
at least 100.1 ps of setup slack at SS and 144.4 ps of hold slack at FF.
The tap-to-tap skew on the final parasitics is 11.8 ps at SS and 8.8 ps at
FF (``make c0-trunk-skew``), against A0's 15.4 and 13.2 ps. Taps 3 and 6
are still the latest, and the trunk's second level (``clk_trunk_1_0``)
routed without the 44 um detour that its west branch took in A0.

.. code-block:: text

   clk_tap_0_buffer/Y    191.6     clk_tap_4_buffer/Y    187.2
   clk_tap_1_buffer/Y    190.7     clk_tap_5_buffer/Y    187.3
   clk_tap_2_buffer/Y    191.6     clk_tap_6_buffer/Y    193.6
   clk_tap_3_buffer/Y    197.4     clk_tap_7_buffer/Y    185.6
   TRUNK SKEW PASS: tap to tap skew 11.8 ps at the slow corner against 15.0 ps
   TRUNK SKEW PASS: tap to tap skew 8.8 ps at the fast corner against 15.0 ps

The floorplan check on the final database passes every target: 54,593
placed cells against about 55,000, utilization 48.1%, SLVT 11.6%, spares
2.07% with every row point within 23.5 um, 16 tie cells on the 607 constant
SRAM pins (at most 64 a cell, farthest 9.9 um) and 63 on logic. Its
placed abstract matches A0's in size, class, all 857 pins and 1,015 pin
shapes and the 13 obstruction layers (``make c0-dropin-placed``).

4 Runs c0-4 to c0-8: hold after the ECO rounds
==============================================

Run c0-4 ran the tree stage of commit 52dc125, with the mirroring pass of
section 5, and the stages after it, in a clone from c0-3's placed
database. The taps were sized exactly as in c0-3. The flow's final report
read +11.3 ps of setup at SS and -0.5 ps of hold at FF, on a SipHash hop
whose repair had left +8.0 ps:

.. code-block:: text

   Startpoint: u_siphash/g_tuple[3].q[63]$_DFF_P_
   Endpoint: u_siphash/g_tuple[4].q[63]$_DFF_P_
     194.1   clock network delay (propagated)
     254.9   data arrival time
     249.8   clock network delay (propagated)
     255.4   data required time
      -0.5   slack (VIOLATED)

The ECO round repairs hold to 8 ps and then routes the changed nets again.
Those new wires moved this hop by 8.5 ps. Run c0-3's database had passed
sign-off's hold with +0.05 ps, so either run could land on either side.
The sign-off of c0-4 was stopped once the cause was clear.

Run c0-5 (commit 31e58c8) repaired hold once more to 15 ps in the same
round. It added 5,583 hold buffers, since the first repair leaves most
repaired endpoints just above 8 ps, and was stopped.

Commit 239c632 gives C0 a second ECO round instead: the first round's
database is extracted in a session of its own, and the ECO script runs
again on it (stages 13_extract and 14_eco). Run c0-6 ran both rounds on
c0-4's routed database. The first round added 741 and 40 hold buffers as in
c0-4, and the second found 11 endpoints below 8 ps and added 6 hold
buffers, 10 changed cells in all. The kernel's out-of-memory handler ended
c0-6 while its second round routed, with three detailed routes of release
run r20 sharing the machine, so c0-6 has no final database. Release run r20
carries both rounds.

Run c0-7, release run r20's C0 part, ran both rounds from a fresh clone
and failed sign-off's hold at FF by 0.75 ps on the same hop
(runs/run_r20.rst). Its second round read the hop at -0.48 ps and
reported every endpoint at +8.0 ps or more after six hold buffers, none of
them on the hop. The second round's script was then run on c0-7's
first-round database up to the end of its repair, with the hop's slack
printed after each step:

.. code-block:: text

   after reading the routed parasitics     -0.48 ps
   after repair_design                     -0.48 ps
   after the setup repair                  -0.48 ps
   after the hold repair                   +9.01 ps
   after reading the parasitics again      -0.48 ps

No cell of the hop changed in either round. The launching flop's QN net
(``u_siphash/_03898_``, to the inverter, an XNOR and the next flop's scan
input) read 10.53 fF on the routed database and +10.5 ps on the hop. The
first round's router drew that net again as a neighbour of changed cells,
with the same pins, and its wire came out at 6.97 fF, so the hop lost
11.0 ps. In the second round the hold repair then gave the net 9.94 fF,
close to its old wire, so the flop's delay rose from 44.7 to 50.3 ps and
the inverter's from 16.0 to 19.8 ps in the repair's view. The repair had
evidently tried a move on that net and left it on estimated parasitics
once the move was undone (inferred from the load, since the move itself
is not logged).

Commit 5d63e4e ends each C0 ECO round with flow/c0_eco_hold.tcl. It reads
the routed parasitics again, lists every endpoint below 4 ps of hold at SS
or FF, and puts a ``BUFx2_ASAP7_75t_R`` ahead of each one whose setup
slack at SS exceeds 40 ps, in up to three passes. On c0-7's first-round
database it found the hop alone and buffered it, which read +13.1 ps there
and left +7.55 ps as the worst hold at FF.

Run c0-8, release run r21's C0 part on a fresh clone of commit 5d63e4e,
repeated c0-7 bit for bit up to the first round's database, in which the
check found no endpoint below 4 ps. The second round's check buffered the
hop as above, and the flow's final report read +7.6 ps of hold at FF.
Sign-off's timing checks agreed (setup +11.3 ps, hold +7.3 ps), but every
check that reads the netlist failed, because the check had named its
buffer ``14_eco_hold_19604`` and a Verilog name cannot begin with a digit:

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:53983: ERROR: syntax error, unexpected TOK_CONSTVAL
   SIGNOFF FAIL iasi_scr_c0 (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
     crossings, power, ir, goals, record

Commit b2d1195 names the buffers ``eco13_hold_buffer`` and
``eco14_hold_buffer`` (the tool appends a number), and release run r22
builds C0 with it (runs/run_r22.rst). Its C0 part (c0-9), started again
alone after the machine had ended it twice, gives ``SIGNOFF PASS
iasi_scr_c0`` with setup +11.3 ps at SS and hold +7.3 ps at FF. Release
run r23 (c0-10) gives the same figures in one uninterrupted run of the
make, and ``signoff run --release`` passes on its database.

5 Runs rep-1 to rep-12: tree-stage repeatability
================================================

In release 1.3 D1's tree stage gave two hold buffers at the core's west edge
another orientation than run d1-2 had from the same placed database. Runs
rep-1 to rep-12 ran the tree stage of commit 453d19e again from copies of
D1's and A0's placed databases, with the database of every step dumped
(every instance's name, master, place, orientation and status, and every
net's connections).

=========  =====  =======  ==================================  =========  ==============
Runs       Level  Threads  Mirroring                           Mirrored   Databases
=========  =====  =======  ==================================  =========  ==============
rep-1, 2   D1     6        ``optimize_mirroring``              14,515     2 different
                                                               14,513
rep-3, 4   D1     6        ``optimize_mirroring``, no address  14,515     2 different
                           randomization                       14,516
rep-5, 6   D1     6        fixed order, first text             14,518     identical
rep-7, 8   D1     6        fixed order, flow/mirroring.tcl     14,518     identical
rep-9, 10  A0     8        fixed order, flow/mirroring.tcl     13,837     identical
rep-11     A0     8        ``optimize_mirroring``              13,838     --
rep-12     A0     8        flow/mirroring.tcl, commit b8a4f67  13,837     release 1.2's
=========  =====  =======  ==================================  =========  ==============

The dumps of steps 0 to 20 agreed in every D1 run, from reading the
database through the trunk, each ``detailed_placement``, the tree builder,
the balance passes, scan reordering, ``repair_design`` and both
``repair_timing`` calls. The first difference came after step 21,
``optimize_mirroring``. Nine ``BUFx2`` in the first column at the core's
west edge (x = 2.268 um), input buffers and their hold chains, varied
between runs, up to six of them between two runs. They are chained
neighbours, so the cell that is mirrored first decides the other.

``optimize_mirroring`` keeps its nets in a map keyed by address, sorts them
by length alone with an unstable sort, and flips cells greedily. Nets of
equal length therefore come in an order set by their addresses in memory.
Run alone on one pre-mirroring database, twelve times in fresh processes
with and without address randomization, it gave the same result every
time, so the order follows the heap's history in a long threaded session,
not randomization alone (inferred, not observed directly).

flow/mirroring.tcl makes the same greedy pass with the nets ordered by
length and then by id. Four D1 runs and two A0 runs with it wrote
identical databases. On the same pre-mirroring database it mirrors four
cells differently from the tool, all tie cases at the west edge. A0's
runs rep-9 and rep-10 wrote release 1.2's tree-stage database bit for bit
(MD5 d55f6430), while rep-11, with the tool's pass, turned ``hold6334``
(MY against R0). Commit 52dc125 gave the pass to D1 and C0 and kept the
tool's for A0, to leave A0's released database alone. Release run r20 then
showed the tool's pass leaving it too: its A0 part turned the same
``hold6334`` from the same placed database, so its A0 and B0 databases
differ from release 1.2's by that one orientation. Commit b8a4f67 gives
the pass to A0 as well, and its tree stage on A0's placed database (run
rep-12) gives release 1.2's tree-stage database again. The placement stage
also ends with ``optimize_mirroring``, after repair at six or eight
threads. It was not run twice here, and no difference from it has been
seen.

6 SRAM clock power
==================

``make c0-gate-power`` reads the activity that sign-off's power check
counted and gives each SRAM clock pin's enable share, the share of clock
cycles in which the pin sees a rising edge, beside the pin's power from the
macro's Liberty clock energy. Its tables for run c0-3 are
runs/c0_gate_power_c0-3.rst (bench workload) and
runs/c0_gate_power_flood_c0-3.rst (SYN flood). Table 2 sums them by
macro kind.

Table 2. SRAM clock pins by kind, run c0-3.

===============  ====  ================  ========  ================  ========
Macros           Pins  Share, bench      mW        Share, flood      mW
===============  ====  ================  ========  ================  ========
keys             4     3.3% each         0.42      25.1% each        3.23
rates            2     3.5% each         0.22      50.0% each        3.23
meter state      8     1.8% each         0.45      25.0% each        6.45
context          6     12.9%             2.50      100%              19.35
install queue    6     3.6%              0.70      0%                0
total            26    5.1% on average   4.30      38.5% on average  32.26
===============  ====  ================  ========  ================  ========

On the bench workload the pins cost 4.30 mW against the plan's 4.4 mW, and
the 26 gates 0.06 mW. The keys and rates together run in the 12.9% of
cycles that carry a hashed header or a SYN, split over their VIPs, and the
context files in every hashed cycle. The bench power of 66.6 mW is
therefore where the plan put it (about 67 mW), and the window is the whole
workload run.

The SYN-flood window (``make c0-flood``, the ring run's SYN flood to rate
macro 0 from 7,600 to 12,900 ns, 6,355 cycles, with only the power window
of the configuration changed) gives 121.4 mW, 173 mA a rail at 0.7 V, and
an IR drop of 1.70% (11.9 mV) against the 2.0% limit. Its SRAM clock pins
cost 32.3 mW, as planned. The whole is 11 mW above the plan's 110 mW,
because the logic outside the macros draws 39 mW in the flood where the
plan counted only the SipHash increment, so the flood current exceeds the
160 mA a rail that the parent's supply plan gives the block. The
integration notes give both currents.

.. code-block:: text

   figures: power_mw=121.39
   PASS  ir           2 of 2 items passed, 794 s
   Worstcase IR drop: 1.18e-02 V
   Percentage drop  : 1.69 %

7 Before and after
==================

Table 1 sets C0's run c0-3 beside A0's release database (runs r13 to r19,
the same file) and D1's run d1-3, from sign-off's reports and the project's
checks.

Table 1. C0 against A0 and D1.

=========================================  ==============  ==============  ==============
Figure                                     A0              D1, d1-3        C0, c0-3
=========================================  ==============  ==============  ==============
power on the bench workload, TT            146.6 mW        147.2 mW        66.6 mW
SRAM clock pins, bench workload            83.9 mW         83.9 mW         4.3 mW
static IR drop, VDD                        1.69%           1.48%           0.59%
setup at SS                                +12.6 ps        +7.2 ps         +9.9 ps
hold at FF                                 +0.45 ps        +0.84 ps        +0.05 ps
tap-to-tap skew, SS and FF                 15.4, 13.2 ps   9.8, 5.4 ps     11.8, 8.8 ps
port registers from the mean arrival       18.3 ps         21.4 ps         18.4 ps
clock-pin slew at TT                       40.3 ps         56.3 ps         56.2 ps
placed cells                               55,328          55,764          54,593
tie cells on SRAM pins                     607             16              16
tree-stage hold buffers                    2,566           --              2,892
utilization including spares               48.2%           48.3%           48.1%
SLVT share                                 12.4%           11.3%           11.6%
=========================================  ==============  ==============  ==============

The port-register figures are sign-off's functional mode. C0's shift mode
reads 34.8 ps, against 500 ps in that mode (section 8).

8 Not run or not closed
=======================

- The port-register figure of 34.8 ps in c0-3 is sign-off's shift mode,
  whose port registers include the scan chains' first and last flops and
  whose window is 500 ps. In the functional mode C0 reads 18.4 ps against
  41.7 ps (``res_data[89]``), where A0 reads 18.3 ps in both modes:

  .. code-block:: text

     port_skew/func/SS/clk   0.018445 ns (at most 0.041665), res_data[89]$_DFF_P_/CLK at 0.3478, mean 0.3662
     port_skew/shift/SS/clk  0.034755 ns (at most 0.5), u_siphash/g_state[4].q[190]$_DFF_P_/CLK at 0.401, mean 0.3662

  Five of C0's sixteen core chains begin on SipHash stage-4 flops, whose
  clock arrives 32 ps later than A0's at SS. The cause is the key-commit
  gate ``u_key_store/u_commit_gate``. Placement left one of its 137
  registers (``commit_vip[8]``) about 96 um east of the others, next to the
  gate's enable driver, so the trunk hung the gate on tap 3's gate feed.
  The tree stage then moved the gate to the centre of its registers' box,
  79 um west of that feed, and 43 um of ``ICGx1`` output wire now lie
  between the gate and its root buffer. The long branch slows the feed
  that the stage-4 gate shares (31.3 ps of feed wire against 17.3 ps), and
  the commit registers arrive 42 ps later than A0's at SS (mean 450.8 ps
  at the tree stage against A0's 409.0 ps). Hanging each register gate
  again on the feed beside its root buffer after the tree builder, in C0's
  trunk script, would remove both. It was found on c0-3's databases by
  query alone and has not been run.
- C0's tree stage adds 2,892 hold buffers where A0's added 2,566. The
  late commit registers account for the difference: the hold buffers on
  the paths from ``u_regs`` into the commit registers number 448 in C0
  against 110 in A0, with a mean hold skew of 30.6 ps at FF against
  4.6 ps, and the other modules roughly cancel. Up to release 1.4 the
  tree stage's cell report missed hold buffers with a hierarchical name
  (it counted 2,309 of C0's and 2,157 of A0's), so its split by end pin
  was short. flow/clock_reports.tcl now matches the leaf name. Its
  reports are written after the stage's database, and the tree stage run
  again with it on run r23's placed databases (runs rep-13 and rep-14)
  gave the same tree-stage databases bit for bit (A0 MD5 d55f6430,
  release 1.2's; C0 MD5 839f6f61, r23's). The split is then SI 682, D 752 and other 1,458 for
  C0, against SI 642, D 692 and other 1,232 for A0, which sum to the
  stage's 2,892 and 2,566.
- The placement stage ends with ``optimize_mirroring`` after threaded
  repair, the same hazard as the tree stage had. Runs rep-15 to rep-20
  placed each level twice from run r23's scan-chain database at its
  pinned thread count, and every run gave r23's placed database bit for
  bit (A0 MD5 a5ae85b1, D1 01b71d3a, C0 b462bb30). The fresh clones of
  runs r20 to r22 had agreed with each other at each level, and r23's
  placed databases were compared only with these repeats. This shows no
  difference but does not prove that the pass repeats, since its order
  of equal nets is not fixed by the script.
- The SYN flood draws 121.4 mW, 173 mA a rail, above the parent's 160 mA
  (section 6). The goal on the bench workload passes, and the parent must
  budget the flood figure.
