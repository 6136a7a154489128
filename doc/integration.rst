.. ----------------------------------------------------------------------
.. integration.rst
.. Iasi-SCR integration notes for the parent level
.. ----------------------------------------------------------------------

==========================
Iasi-SCR integration notes
==========================

1 Design
========

Iasi-SCR is one flat ASAP7 hard block, ``iasi_scr``, with a die of 436.752 by
91.260 um at RTL freeze (Iasi-SCR block specification, section 15.1).
Outside section 10, the tables of this document that give positions are
generated from the final database of run r13, which has that die. One
instance serves each 800G ingress pipe. It lies in the channel
between the parser to the north and the match-action stages to the south, and
its register ring node is at its east end. The block uses M1 to M7 for
signals, clocks and supply, and its supply pins are M7 straps. The parent
routes on M8 and M9 across it and feeds it from M8 straps. Every data port is
registered at the block boundary.

The block comes in two steppings. A0 is the first tape-out. B0 is a
metal-only respin of A0 that changes admission to the pending-flow filter and
adds one status flag (section 8). Both have the same outline, pins, supply
pins and base layers, so the parent's floorplan and power grid serve both.

D1 is B0's function hardened again as the cell ``iasi_scr_d1``, for a
slot of the parent about twice as long as it is high. It has its own
outline, pins, grid and clock tree, and a parent can hold it beside B0
(section 10).

C0 is a full-layer stepping of the same slot with B0's function, in which
every SRAM clock pin has a clock gate of its own. It has A0's outline, pins,
supply pins and grid, and its views name the cell ``iasi_scr``, so it takes
the place of A0 or B0 with no change to the parent's floorplan or power
grid. Its supply current now follows the traffic (section 11).

2 Pin map
=========

Signal pins on the north and south edges are on M5 and measure 0.024 by
0.084 um. Those on the east and west edges are on M4 and measure 0.084 by
0.024 um. Pins stand at least 0.192 um apart and at least 2 um from a
corner. Each interface keeps to the range along its edge that the
specification gives (Iasi-SCR block specification, section 15.3), and the
flow orders the pins inside it by their loads. The 448 header data pins are
packed at the minimum spacing of 0.192 um. The hand-off LEF of each run
gives the positions exactly.

.. include:: pin_map.inc

3 Clocks
========

Table 2 lists the clocks. Both are driven from outside through their own pins,
and each feeds its own tree (Iasi-SCR block specification, section 16).

Table 2. Clocks.

============  ==========  ===========  ========  ===========  ===========================
Clock         Pin         Mode func    Mode      Uncertainty  Relation
                                       shift     setup, hold
============  ==========  ===========  ========  ===========  ===========================
``clk``       north edge  833.3 ps     10 ns     25, 10 ps    core datapath
``ring_clk``  east edge   5 ns         10 ns     25, 10 ps    asynchronous to ``clk``
============  ==========  ===========  ========  ===========  ===========================

The parent must deliver each clock with the uncertainty above or less. Table
2a gives the mean insertion delay from each clock pin to the block's
registers, as sign-off measured it on the final database of run r13. The
Liberty views carry the earliest and latest clock-tree path of each clock,
so a parent that times the block as a cell sees the tree without further
input.

Table 2a. Mean clock insertion delay, run r13.

============  ========  ========  ========
Clock         SS        TT        FF
============  ========  ========  ========
``clk``       369 ps    273 ps    219 ps
``ring_clk``  207 ps    153 ps    123 ps
============  ========  ========  ========

4 Port budgets
==============

A port budget is the external delay at the pin, counted from the mean clock
arrival at the block's registers, not from the clock pin. The parent's
register on the other side of a port must therefore be clocked at the block's
mean insertion delay for the budget to hold. Table 3 gives the maximum
external delays. The minimum external delay of every port is 0 ps.

Table 3. Port budgets.

=========================================  =========  ========  ==========  ==========
Ports                                      Clock      Dir       Max, func   Max, shift
=========================================  =========  ========  ==========  ==========
``hdr_valid``, ``hdr_data``                ``clk``    in        330 ps      4.0 ns
``res_valid``, ``res_data``                ``clk``    out       330 ps      4.0 ns
``inst_ready``                             ``clk``    in        420 ps      4.0 ns
``inst_valid``, ``inst_data``              ``clk``    out       420 ps      4.0 ns
``cmpl_valid``, ``cmpl_data``              ``clk``    in        420 ps      4.0 ns
``ring_in_valid``, ``ring_in_data``        ring_clk   in        2.0 ns      4.0 ns
``ring_out_valid``, ``ring_out_data``      ring_clk   out       2.0 ns      4.0 ns
``scan_en``, ``scan_mode``, ``scan_in``    --         in        --          4.0 ns
``scan_out``                               --         out       --          4.0 ns
=========================================  =========  ========  ==========  ==========

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
into a load of 4 fF. In mode ``func`` the scan inputs, the scan outputs and
the reset pins are bounded to one core cycle (833 ps) from pin to register or
register to pin, with no hold relation. In mode ``shift`` ``scan_in[16]`` and
``scan_out[16]`` belong to the ring chain and count from ``ring_clk``, the
other scan ports from ``clk``.

5 Supply
========

5.1 Supply pins
---------------

The supply pins are the M7 straps of the block's grid. They run north to
south over the whole core height, and each pin is one strap. A VSS strap and
its VDD neighbour are 0.544 um apart. The block draws nothing from M8 and
needs no supply ring.

.. include:: supply_pins.inc

5.2 Parent grid and static drop
-------------------------------

The parent's M8 straps run east to west across the block and join every M7
strap they cross with V7 vias. The straps of each net must be at most
10.8 um apart over the block. Then no point of an M7 strap is more than
10.8 um from a feed, whatever the block's position on the parent grid.

The static drop limit of 3% of the supply (21 mV at the typical 0.7 V) covers
the path from the parent's supply to the block's cells, and the drops of the
two levels add. It is shared as follows.

Table 5. Static drop budget for each net.

==================================================  =======  =======
Path                                                Share    mV
==================================================  =======  =======
parent, from its supply to the M8 crossings         1.0%     7.0
block, from the M8 crossings to every cell          2.0%     14.0
total                                               3.0%     21.0
==================================================  =======  =======

The block's share follows from its register files, which draw about 21 times
the block's mean current density. Sign-off's IR analysis of run r13
measured 11.9 mV (1.69%) on VDD and 11.7 mV (1.67%) on VSS, worst at the
context register files (Iasi-SCR block specification, section 15.5). The block's sign-off feeds the IR analysis at the M8
crossings, with a crossing every 10.8 um along each M7 strap, eight on each
of the 80 straps and 640 a net. Since the block's position on the parent grid is not
known yet, each net is fed at the alignment least favourable to it. The
first crossing lies 10.8 um from the south end of every VDD strap and
10.8 um from the north end of every VSS strap, which leaves each net the
longest unfed strap end that any alignment can give.

5.3 Supply current
------------------

The planned power at the typical corner was about 110 mW. Sign-off's power
check measured 146.6 mW on the final netlist of run r13 at the typical
corner, with the activity of the bench's sustained workload, which is about
210 mA a rail at 0.7 V. Of that, 98.6 mW comes from the cells and the
SRAMs' own Liberty views, and 48.0 mW is the macro power of Table 6, which
the check and the IR analysis add from the specification's limits. The SRAM
views are typical-only, so the figure is an estimate.

Table 6. Macro power.

======================  =====  ========  ========
Macro                   Count  mW each   mW
======================  =====  ========  ========
``fakeram_256x128``     4      6.0       24.0
``fakeregfile_128x64``  4      2.0       8.0
``fakeram7_256x32``     2      2.0       4.0
``fakeregfile_32x46``   3      2.0       6.0
``fakeregfile_64x64``   3      2.0       6.0
total                   16               48.0
======================  =====  ========  ========

The key, meter-state and rate macros all lie in the west 170 um of the block,
which therefore draws 36 mW of the 48 mW.

6 Resets and modes
==================

6.1 Resets
----------

``rst_n`` resets the core and ``ring_rst_n`` the ring node, both active low.
Each is asserted asynchronously into a reset synchronizer of its own domain,
and its release is synchronous. The internal reset asserts at the second edge
of the domain's clock after the pin falls and releases at the fourth edge
after it rises. A reset must stay low for at least four cycles of its clock,
with the clock running. The two resets are independent, and either can be
asserted alone while the other domain runs.

After a core reset the block clears its meter state in a 128-cycle sweep
before the core leaves reset. The internal core reset releases at the 132nd
``clk`` edge after ``rst_n`` rises, and the first header processed is the one
sampled at the 133rd. No port accepts a transfer while the logic behind it is
in reset. Until then headers give no result, ``res_valid`` and ``inst_valid``
stay low, completions are ignored, and ring reads and writes at the block
return busy. A read
of ``ID`` over the ring that returns done shows that the core is out of
reset. Table 7 lists what the parent must do after a core reset.

Table 7. Start-up after a core reset.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     wait until a ring read of ``ID`` returns done
2     write the key and the rate of every VIP (keys go into the epoch that
      ``CONTROL.epoch`` does not name)
3     raise ``ADMIT_GUARD`` only if the flow table's longest completion
      latency is not below its reset value of 4,095 cycles
4     write ``CONTROL`` with ``enable`` set and ``epoch`` naming the epoch
      whose keys were written
====  ==========================================================================

Keys and rates survive a core reset, so after a reset in service step 2 can
be left out, and step 4 names the epoch that was current before the reset.
Records queued
at a core reset are lost, and completions for records sent before it are
ignored. A ring reset alone resets the ring node,
loses the frames inside it, and leaves the core running with its
configuration. The node forwards nothing until it has seen an idle cycle on
``ring_in_valid``. The full behaviour of each reset is given in the Iasi-SCR
interface, section 5.

6.2 Modes
---------

The block has two modes. In mode ``func`` the parent holds ``scan_en`` and
``scan_mode`` at 0. In mode ``shift`` both are 1, both clocks run at 10 ns
from their pins, the clock gates are open, and ``scan_mode`` bypasses the
reset synchronizers so that the reset pins reach the reset flops directly.
The tester then drives and strobes the functional ports as well as the scan
ports, within 4.0 ns.

Table 8 lists the scan chains of run r13. Each chain runs from its
``scan_in`` pin on the west edge to its ``scan_out`` pin on the east edge,
with its flops in order from west to east inside a horizontal band of the
core. The scan flop (``SDFHx1``) has only an inverted output, so every flop
of a chain inverts the data that passes through it.

Table 8. Scan chains, run r13.

============  ==============  ============  ================================
Chains        Clock           Flops each    Contents
============  ==============  ============  ================================
0 to 15       ``clk``         791 or 792    core flops and spare flops
16            ``ring_clk``    385           ring node and its reset logic
============  ==============  ============  ================================

The 17 chains hold 13,054 scan flops, 98 of them spare. The RTL drives
``scan_out`` low, because the chains are stitched after placement, so the
synthesized netlist has no chains and the final netlist does.

7 Spare cells
=============

The spare cells are placed as clusters on a grid of at most 28 by 30 um, so
that every point of the core rows is within 25 um of a cluster (Iasi-SCR
block specification, section 15.6). Each cluster holds 30 gates, two scan
flops on the ungated ``clk`` and one tie cell. The gates and tie cells are
marked do not touch, and the flops are stitched into the core scan chains.
A metal-only change can use any of them, and the tables below show what is
left for a later respin. B0 (run b0-27) uses 52 of the 1,568 spare cells, in
seven clusters, and leaves 1,516.

Figure 1 shows the clusters of run b0-27 (B0 on the final database of run
r17) in the core, with the SRAM macros in
grey. A cluster is drawn green while every cell in it is free and red once
the database uses one of its cells. The cells are drawn 1.5 um larger on each
side than they are, so that they show at this scale.

.. figure:: ../runs/spare_map.png
   :width: 100%

   Figure 1. Spare clusters in the core, run b0-27.

.. include:: spare_map.inc

The tables and the figure are generated from a final database by
``make spare-map RUN=<run>``. It reads B0's database when one has been built,
and A0's otherwise. With B0's database it also reads the ECO's list of the spares it used and stops
when the list and the database disagree.

8 B0 stepping
=============

8.1 Function
------------

B0 changes two things (Iasi-SCR block specification, section 18). A
validated new flow is punted (``ACK_PUNTED``) when the filter occupancy is
at least ``HIGH_WATER.mark``, rather than only when the filter is full.
``FILTER_STATUS`` bit 9 becomes a sticky flag, set by such a punt and cleared
by writing 1 to it. ``HIGH_WATER.mark`` resets to ``FILTER_ENTRIES`` (48), so
after a reset B0 punts the same flows as A0 and differs only in the flag
until software lowers the mark. Software that must run on both steppings
should program the mark in either case, since A0 uses it for the occupancy
alarm alone.

8.2 Layout
----------

B0 is built from A0's final database with placed spare cells alone. No cell
is added, moved or resized, and the die, pins, supply pins, rows, taps and
fill stay as A0 has them, so every layer below V1 must be the same in both
GDS files. The change is in the wiring and vias from V1 to M6. Every V1 via
carries its own M1 enclosure, so the ECO routes the changed nets with every
other wire held and lands each new VIA12 where its enclosure lies inside
the cell's pin, and where it takes a VIA12 away it draws that via's M1
enclosure again. The block's footprint for the parent is the same, and a
parent laid out with A0 takes B0 without a change to its floorplan or grid.

The comparison is made by ``make compare-layers``, which XORs the two GDS
files layer by layer, flattened from the top cell, and fails when a layer
below V1 differs or a layout cannot be read. The SRAMs are empty cells in
both files, so their placements are compared instead of their shapes. Its table for the run that
makes B0 is kept with the run records, copied there by
``make compare-layers-record RUN=<run>``. In runs b0-27 and b0-28 every
layer below V1, M1 included, is the same in both files.

Sign-off's frozen check compares each net's vias and M1 wires as objects,
so it sees the 99 nets whose VIA12 changed although the M1 mask is A0's.
Those nets are B0's exception list of that check,
signoff/iasi_scr_b0.except.toml, generated from the change's record of V0
and M1 by scripts/b0_frozen_except.py: each new VIA12 has its whole M1
enclosure inside a pin of its net (248 by net), and each removed VIA12 lay
inside its pin (120) or has its enclosure drawn again with the same box
(77). A net with any other difference would be left off the list and fail
the check. No other frozen item (base layers, placement, clock tree, pins,
ports, outline, V0) has an exception. B0 signs off with this list (runs
b0-28 and b0-29, release 1.2), and the layer comparison remains the measure of the masks.

Table 12 lists what changes in the hand-off between the steppings.

Table 12. Hand-off views of B0 against A0.

===============  ============================================================
View             B0 against A0
===============  ============================================================
GDS              same layers below V1, changed wiring and vias from V1 up
LEF              same outline, pins and supply pins
netlist          the spare cells of the change connected, nothing added
SPEF             changed on the rewired nets and their neighbours
SDC              same constraints, written against B0's netlist
Liberty          same pins, timing arcs written again from B0's database
===============  ============================================================

9 Hand-off views
================

``make views`` writes A0's views into build/flow/views from the final
database, and ``make views-b0`` writes B0's into build/b0/views from the
database of the ECO. Each view has the same file name in both folders.
``make views-d1`` writes D1's into build/d1/views from D1's final database,
and every file name carries D1's cell name, ``iasi_scr_d1``. ``make
views-c0`` writes C0's into build/c0/views from C0's final database, under
A0's file names. Table 13 lists the views and what the parent does with
each.

Table 13. Hand-off views.

==========================  =============================  ==================================================
File, A0 and B0             File, D1                       Use at the parent
==========================  =============================  ==================================================
``iasi_scr.gds``            ``iasi_scr_d1.gds``            merged into the parent's layout at the position
                                                           of the abstract
``iasi_scr.lef``            ``iasi_scr_d1.lef``            abstract for the parent's placement and routing,
                                                           with pins and obstructions on M1 to M7
``iasi_scr.v``              ``iasi_scr_d1.v``              netlist for the parent's LVS, gate-level
                                                           simulation and flat timing
``iasi_scr_slow.spef``,     ``iasi_scr_d1_slow.spef``,     parasitics of the block's nets, read with the
``iasi_scr_fast.spef``      ``iasi_scr_d1_fast.spef``      netlist for flat timing at each corner
``iasi_scr_func.sdc``,      ``iasi_scr_d1_func.sdc``,      the block's constraints in each mode, against its
``iasi_scr_shift.sdc``      ``iasi_scr_d1_shift.sdc``      final netlist, to time the block flat
``iasi_scr_slow.lib``,      ``iasi_scr_d1_slow.lib``,      timing model of the block in mode ``func`` at the
``iasi_scr_fast.lib``       ``iasi_scr_d1_fast.lib``       SS and FF corners, to time the parent with the
                                                           block as one cell
==========================  =============================  ==================================================

The GDS holds the SRAMs as empty cells, because the kit has no layout for
them, and the parent must bring their layouts before its own DRC and LVS.
The netlist holds the spare cells, tie cells and scan chains. The parent's
flow must keep them as they are, because B0 and any later metal-only change
depend on them. Taps and fill cells are left out of the netlist, since they
have no signal pins. Both SPEF files hold the same parasitics, because the
kit has one set of extraction rules, so the corners differ only in their
cell libraries.

The Liberty views cover mode ``func`` alone. They are written without a
driver on the inputs, and the parent times its own drivers and loads against
them. The port budgets of section 4 count from the mean clock arrival at the
block's registers, which the views include. Mode ``shift`` has no Liberty
view, so the parent times the scan ports flat, from the netlist, the SPEF and
the shift-mode SDC. Every view rests on the SRAMs' typical-only Liberty,
so the timing it gives is an estimate.

``make views`` and ``make views-b0`` write the views of both steppings from
their final databases. In the release run r17 both ran, B0's on the
database of run b0-27. D1's views were first written by ``make views-d1``
from the final database of run d1-3.

The views that integration takes are those of release 1.5, which its release
run r25 wrote for every level. A0's and B0's come from release 1.2's final
databases (runs r18 and b0-29), and D1's and C0's from release 1.4's (runs
d1-8 and c0-10), since run r25 built those four databases again to the same
files. E0's come from run e0-6, whose final database is recorded in
runs/release_1.5_digests.txt.

10 D1 derivative
================

D1 is Iasi-SCR hardened a second time, as the cell ``iasi_scr_d1``, for a
slot of the parent about twice as long as it is high. The parser lies to the
west of the slot, the match-action stages to the east and the register ring
along its south side. D1 has B0's function and registers (section 8.1) in
an outline, pin map, grid and clock tree of its own (Iasi-SCR block
specification, section 19). A parent can hold B0 in the 5:1 channel and D1
in the 2:1 slot at once. The pin, supply-pin and spare tables and Figure 2
are generated from D1's final database of run d1-3, and the measured figures
of this section come from the sign-off of the same run.

The resets and modes of section 6, the periods and uncertainties of Table 2,
the static drop budget of Table 5 and the macro power of Table 6 hold for D1
as written. The chain lengths of Table 8 are A0's.

D1 signs off in run d1-3 (``SIGNOFF PASS iasi_scr_d1``), with setup
+7.2 ps at SS and hold +0.8 ps at FF.

10.1 Outline
------------

D1's core measures 276.048 by 136.080 um, which is 1,278 placement steps of
0.216 um by 252 rows of 0.54 um. A margin of 2.16 um on every side gives a
die of 280.368 by 140.400 um (39,363.7 um2). The core is sized for 48%
utilization including spares, with its length twice its height (Iasi-SCR
block specification, section 19.1). D1 uses M1 to M7 as A0 does, so the
parent routes over it on M8 and M9. D1 is a full-layer implementation and
has no layer in common with A0 or B0.

10.2 Pin map
------------

The pin shapes, spacing and corner distance of section 2 hold for D1. The
header pins, ``clk``, ``rst_n`` and the scan inputs and controls are on the
west edge, and the result, install and completion pins and the scan outputs
on the east edge, all on M4. The ring pins are on M5 at the east end of the
south edge. The north edge has no signal pins. Each interface keeps to its
range along its edge (Iasi-SCR block specification, section 19.2), and the
flow places the pins inside it next to their loads. ``hdr_valid`` and the
even bits of ``hdr_data`` lie south of ``clk``, and the odd bits north of
it. The hand-off LEF gives the positions exactly, and ``make d1-pin-map
RUN=<run>`` generates Tables 14 and 16 from D1's final database.

.. include:: d1_pin_map.inc

10.3 Clocks
-----------

``clk`` enters at mid-height on the west edge (y = 71.3 um), beside
``rst_n``. An entry buffer next to the pin drives a trunk on M6 to the first
split near the core centre. Below it an equal-depth tree reaches eight taps
in two rows of four, one in each eighth of the core, and the clock tree
builder makes the tree below each tap. A tap that would fall in a macro is
moved to the nearest legal site, and the other branches of its level are
matched to it in length (Iasi-SCR block specification, section 19.6).
``ring_clk`` enters on the south edge at the east end (x = 259.1 um) and
drives a small tree of its own in the south-east corner.

Table 15 gives the mean insertion delay from each clock pin to D1's
registers, as sign-off measured it on the final database of run d1-3. The
Liberty views carry the earliest and latest clock-tree path of each clock,
as A0's do.

Table 15. Mean clock insertion delay of D1, run d1-3.

============  ========  ========  ========
Clock         SS        TT        FF
============  ========  ========  ========
``clk``       416 ps    317 ps    260 ps
``ring_clk``  176 ps    126 ps    99 ps
============  ========  ========  ========

D1's ``clk`` arrives 47 ps later than A0's at SS (Table 2a). A parent that
holds both blocks must therefore clock the port partners of each block at
that block's own delay.

10.4 Supply
-----------

10.4.1 Supply pins
^^^^^^^^^^^^^^^^^^

D1's supply pins are the M7 straps of its grid, drawn as in section 5.1.

.. include:: d1_supply_pins.inc

10.4.2 Parent grid and static drop
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The parent's M8 straps cross D1 from east to west and join every M7 strap
they cross, as in section 5.2. The straps of each net must be at most
10.8 um apart over D1. The budget of Table 5 applies unchanged, with
2.0% (14 mV) for the block and 1.0% (7 mV) for the parent.

D1's sign-off feeds its IR analysis at a crossing every 10.8 um along each
M7 strap, 12 on each strap and 612 a net, 1,224 in all
(signoff/iasi_scr_d1.power.toml). As for A0, each net is fed at the
alignment least favourable to it. The first crossing lies 10.8 um from the
south end of every VDD strap and 10.8 um from the north end of every VSS
strap. The IR analysis of run d1-3 measured 10.3 mV (1.48%) on VDD and
12.5 mV (1.78%) on VSS, both worst at a macro clock buffer in front of the
pin edge of context macro 0, near the north edge (x = 224.9 um). The SRAM
views are typical-only, so these figures are estimates.

10.4.3 Supply current
^^^^^^^^^^^^^^^^^^^^^

Sign-off's power check measured 147.2 mW on D1's final netlist of run d1-3 at
the typical corner, with the activity of the bench's sustained workload,
which is about 210 mA a rail at 0.7 V. Of that, 99.2 mW comes from the cells
and the SRAMs' own Liberty views, and 48.0 mW is the macro power of Table 6.
The key, meter-state and rate macros lie in the west 211 um of D1's die
(Iasi-SCR block specification, section 19.3), which therefore draws 36 mW of
the 48 mW.

10.5 Port budgets
-----------------

D1's port budgets are A0's. Table 3 and the drivers, loads and mode rules of
section 4 apply to D1 unchanged. Every budget counts from D1's own mean
clock arrival of Table 15, so the parent's register on the other side of a
D1 port is clocked at D1's insertion delay.

10.6 Spare cells
----------------

D1's spare cells follow the rules of section 7 (Iasi-SCR block
specification, section 19.7). Run d1-3 places 50 clusters, each with 30
gates, two scan flops on the ungated ``clk`` and one tie cell. D1 carries
B0's two changes as logic, so it uses none of its 1,600 spare cells, and
every cluster is free for a later metal-only change of D1.

Figure 2 shows the clusters of run d1-3 in D1's core, drawn as in Figure 1.

.. figure:: ../runs/d1_spare_map.png
   :width: 100%

   Figure 2. D1 spare clusters in the core, run d1-3.

.. include:: d1_spare_map.inc

The tables and the figure are generated from D1's final database by
``make d1-spare-map RUN=<run>``.

10.7 Differences from A0 and B0
-------------------------------

Table 20 lists what a parent sees differently in D1. The A0 and B0 entries
are those of runs r13 (pins and supply pins), r18 (tie cells) and b0-27
(spare cells), and the D1 entries those of run d1-3.

Table 20. D1 against A0 and B0.

==================================  ====================================  ====================================
Item                                A0 and B0                             D1
==================================  ====================================  ====================================
function                            A0's RTL, with B0's two changes       B0's RTL, with the two changes as
                                    built from placed spare cells         ordinary logic
die                                 436.752 x 91.260 um                   280.368 x 140.400 um
``hdr_*`` pins                      north edge, M5                        west edge, M4
``res_*``, ``inst_*``, ``cmpl_*``   south edge, M5                        east edge, M4
``ring_*`` pins                     east edge, M4                         south edge at the east end, M5
``clk``                             north edge at mid-length              west edge at mid-height
supply pins                         80 M7 straps a net (Table 4)          51 M7 straps a net (Table 16)
grid feed points                    section 5.2                           12 a strap, 612 a net
clock trunk                         eight taps in one row along the       eight taps in two rows of four
                                    length
tie cells on SRAMs                  one for each of the 607 constant      16 for the 607 constant SRAM pins,
                                    SRAM pins                             at most 64 pins a tie
long-net drivers                    sized by timing repair alone          minimum-size drivers of long nets
                                                                          upsized
cell name                           ``iasi_scr``                          ``iasi_scr_d1``
spare cells                         1,568, of which B0 uses 52            1,600, none used
==================================  ====================================  ====================================

Every hand-off view of D1 names the cell ``iasi_scr_d1``. That is the
LEF macro, the Liberty cell, the top structure of the GDS and the one module
of the flat netlist, so a parent that reads B0's and D1's views together
finds each block under its own name. D1's RTL top stays ``iasi_scr``, a name that appears
in none of D1's views.

In D1 one tie cell serves the constant pins of one macro and one polarity,
with at most 64 pins on a tie and every pin within 12 um of it. Run d1-3 has
16 such ties on the 607 constant SRAM pins, and the logic cells keep their
own. The placement stage upsizes every minimum-size driver of a net longer
than 25 um whose slack is below 100 ps, 20 of 552 such drivers in run d1-3
(Iasi-SCR block specification, sections 19.8 and 19.10). The parent's flow
must keep these ties and drivers as they are.

B0's spare-cell changes of section 8 and Table 11 do not apply to D1. D1
carries both changes as logic, and its own spare cells are unused.

11 C0 stepping
==============

C0 is a full-layer stepping of the main slot that takes the block within its
power budget. It has B0's function and registers (section 8.1), and every
SRAM clock pin has a clock gate of its own, so that a macro is clocked only
in the cycles in which its port reads or writes (Iasi-SCR block
specification, section 20). C0 keeps A0's outline, pins, supply pins, grid,
port budgets, modes, clocks and floorplan, and its hand-off views name the
cell ``iasi_scr``, so it takes the place of A0 or B0 with no change to the
parent's floorplan, pin map or power grid. The measured figures of this
section come from the sign-off of run c0-10, the C0 of release 1.4, and
equal those of run c0-3 to the digits given.

11.1 What the parent changes
----------------------------

No pin, outline, supply pin or grid feed point moves. The drop-in check
compares C0's LEF abstract with A0's and finds the same size, class, 857
pins, 1,015 pin shapes and 13 obstruction layers (``make
c0-dropin-placed`` on the placed databases of runs c0-3 and r13; ``make
c0-dropin`` compares the hand-off views, and passed on those of run
c0-10), so the parent's
placement, routing and M8 grid serve C0 as they are. The parent replaces
the views of Table 13 with C0's, which ``make views-c0`` writes into
build/c0/views under the same file names.

The clock insertion delay changes, because the trees below the taps differ.
Table 21 gives C0's mean insertion delay to its registers, as sign-off
measured it on the final database of run c0-10, beside A0's. The parent
clocks the port partners of the block at C0's delay.

Table 21. Mean clock insertion delay of C0 and A0.

============  ==============  ==============  ==============
Clock         SS              TT              FF
============  ==============  ==============  ==============
``clk``       366 (369) ps    270 (273) ps    216 (219) ps
``ring_clk``  194 (207) ps    146 (153) ps    119 (123) ps
============  ==============  ==============  ==============

A0's figures of Table 2a are in parentheses. ``clk`` arrives 3 ps earlier
than in A0 at every corner, and ``ring_clk`` 4 to 13 ps earlier.

C0 is a full-layer stepping, so its base layers differ from A0's and B0's,
and its spare cells (section 11.4) are its own. A metal-only change of A0 or
B0 does not apply to C0.

11.2 Supply current
-------------------

C0's power now follows the traffic, because an SRAM's clock runs only in
the cycles in which it is used. Table 22 gives the power that sign-off's
power check measured at the typical corner on two windows of the bench, and
the current that it draws from each rail at 0.7 V. The bench workload is
the figure of the power goal. In the SYN flood a SYN arrives in every cycle
(the ring run's SYN flood to rate macro 0, from 7,600 to 12,900 ns), which
keeps the key, rate, meter and context macros clocked in every cycle. The
parent budgets the supply of the block on the flood figure.

Table 22. Power and supply current of C0, run c0-10.

=======================================  ========  ==========  ===========
Window                                   Power     Current     SRAM clock
                                                   a rail      pins
=======================================  ========  ==========  ===========
bench workload, 84,788 ns                66.6 mW   95 mA       4.3 mW
SYN flood, 7,600 to 12,900 ns of the     121.4 mW  173 mA      32.3 mW
ring run
=======================================  ========  ==========  ===========

The flood current is above the 160 mA a rail that the supply plan gives
the block, so the parent's plan must take 173 mA.

Both figures include the fixed macro power of Table 6. The SRAM views are
typical-only, so both are estimates.

11.3 Static drop
----------------

The block's share of the static drop stays 2.0% (14 mV) of Table 5, on
A0's grid and feed points (section 5.2). Sign-off's IR analysis at the
power of each window gives 0.59% (4.1 mV) on the bench workload and 1.70%
(11.9 mV) in the flood, both within 2.0%. The parent's share of 1.0% must hold
at the flood current.

11.4 Spare cells
----------------

C0 has A0's spare clusters (section 7), placed in its own base layers.
Figure 3 shows the clusters of run c0-10, drawn as in Figure 1, and Tables
23 and 24 list them. None is used.

.. figure:: ../runs/c0_spare_map.png
   :width: 100%

   Figure 3. C0 spare clusters in the core, run c0-10.

.. include:: c0_spare_map.inc

The tables and the figure are generated from C0's final database by
``make c0-spare-map RUN=<run>``.

11.5 Differences from A0 and B0
-------------------------------

Table 25 lists what a parent sees differently in C0.

Table 25. C0 against A0 and B0.

==================================  ====================================  ====================================
Item                                A0 and B0                             C0
==================================  ====================================  ====================================
function                            A0's RTL, with B0's two changes       B0's RTL, with every SRAM clock pin
                                    built from placed spare cells         behind its own clock gate
die, pins, supply pins, feed        section 1, Tables 1 and 4,            the same (drop-in check)
points                              section 5.2
clock insertion delay               Table 2a                              Table 21
power on the bench workload, TT     146.6 mW                              66.6 mW
tie cells on SRAMs                  one for each of the 607 constant      16 for the 607 constant SRAM pins,
                                    SRAM pins                             at most 64 pins a tie
long-net drivers                    sized by timing repair alone          minimum-size drivers of long nets
                                                                          upsized
cell name                           ``iasi_scr``                          ``iasi_scr``
base layers                         A0's                                  C0's own
spare cells                         1,568, of which B0 uses 52            1,568, none used
==================================  ====================================  ====================================

In C0, as in D1, one tie cell serves the constant pins of one macro and one
polarity, and minimum-size drivers of long nets are upsized at placement
(Iasi-SCR block specification, sections 19.8 and 19.10). The parent's flow
must keep these ties, drivers and the 26 SRAM clock gates as they are.
C0's views and A0's or B0's share the cell name ``iasi_scr``, because a
parent holds one of them in the slot. The hand-off name check reads C0's
views beside D1's, so that a parent can hold C0 and D1 together.

12 E0 speed grade
=================

E0 is the speed grade of the main slot for switches that run their pipes 8%
above line rate. It is C0 closed again at 769.2 ps (1.3 GHz), with C0's
function, registers and SRAM clock gates, and A0's outline, pins, supply
pins, grid and macro positions (Iasi-SCR block specification, section 21).
One RTL change takes ``inst_ready`` off the clock-gate enables of the
install queue, and every port keeps C0's cycle behaviour and its latency of
18 cycles. E0's hand-off views name the cell ``iasi_scr``, so it takes the
place of A0, B0 or C0 with no change to the parent's floorplan, pin map or
power grid. E0 is signed off in release 1.5, by run e0-6 of release run
r25, with setup +8.1 ps at SS, hold +8.0 ps at FF and clock-pin slew
47.4 ps at TT, and its views are those of run e0-6. The measured figures of
this section come from the sign-off of run e0-4, the E0 of run r24, and
run e0-6 repeats them to the digits given (insertion delay, bench and
flood power, supply currents and drop, and the spare clusters), but for
three figures that the clock buffer of E0's ECO rounds changed: setup
+8.1 ps where e0-4 had +7.9 ps, clock-pin slew 47.4 ps where e0-4 had
60.5 ps, over the 60 ps limit, and 54,712 placed cells where e0-4 had
54,707. C0's figures are those of section 11 (run c0-10). Runs c0-11 and
c0-12 sign C0 off again with the same setup, hold, bench power, static
drop, cell count and insertion delay.

12.1 What the parent changes
----------------------------

The parent clocks ``clk`` at 769.2 ps and keeps the share of each cycle
that C0's budgets give the ports, 39.6% for the header and result ports and
50.4% for the install and completion ports. At the faster clock these are
305 and 388 ps. The ring ports, ``ring_clk``, mode ``shift``, the
uncertainties of Table 2 and the drivers and loads of section 4 are C0's.
The one-cycle bounds of section 4 on the scan and reset pins in mode
``func`` become 769 ps. Table 26 gives E0's port budgets beside C0's.

Table 26. Port budgets of E0 and C0.

=========================================  =========  ====  =========  =========  ==========
Ports                                      Clock      Dir   C0, func   E0, func   Shift
=========================================  =========  ====  =========  =========  ==========
``hdr_valid``, ``hdr_data``                ``clk``    in    330 ps     305 ps     4.0 ns
``res_valid``, ``res_data``                ``clk``    out   330 ps     305 ps     4.0 ns
``inst_ready``                             ``clk``    in    420 ps     388 ps     4.0 ns
``inst_valid``, ``inst_data``              ``clk``    out   420 ps     388 ps     4.0 ns
``cmpl_valid``, ``cmpl_data``              ``clk``    in    420 ps     388 ps     4.0 ns
``ring_in_valid``, ``ring_in_data``        ring_clk   in    2.0 ns     2.0 ns     4.0 ns
``ring_out_valid``, ``ring_out_data``      ring_clk   out   2.0 ns     2.0 ns     4.0 ns
``scan_en``, ``scan_mode``, ``scan_in``    --         in    --         --         4.0 ns
``scan_out``                               --         out   --         --         4.0 ns
=========================================  =========  ====  =========  =========  ==========

As in section 4, each budget counts from the block's mean clock arrival at
its registers, and the minimum external delay of every port is 0 ps.

No pin, outline, supply pin or grid feed point moves. The drop-in check
(``make e0-dropin``) compares the LEF abstract of run e0-4's views with
A0's and finds the same size of 436.752 by 91.260 um, 857 pins, 1,015 pin
shapes and obstructions on 13 layers, so the parent's placement, routing
and M8 grid serve E0 as they are. The parent replaces the views of Table
13 with E0's, which ``make views-e0`` writes into build/e0/views under A0's
file names. E0's Liberty views are written with its functional constraints,
at 769.2 ps.

Table 27 gives E0's mean insertion delay to its registers, as sign-off
measured it on the final database of run e0-4, beside C0's of Table 21. The
parent clocks the port partners of the block at E0's delay.

Table 27. Mean clock insertion delay of E0, run e0-4, and C0, run c0-10.

============  ==============  ==============  ==============
Clock         SS              TT              FF
============  ==============  ==============  ==============
``clk``       351 (366) ps    258 (270) ps    206 (216) ps
``ring_clk``  195 (194) ps    147 (146) ps    121 (119) ps
============  ==============  ==============  ==============

C0's figures of run c0-10 are in parentheses. ``clk`` arrives 10 to 15 ps
earlier than in C0, and ``ring_clk`` 1 to 2 ps later.

E0 is a full-layer implementation, so its base layers and its spare cells
(section 12.4) are its own. A metal-only change of A0, B0 or C0 does not
apply to E0.

12.2 Supply current
-------------------

E0's power follows the traffic, as C0's does, and the part outside the
fixed macro power of Table 6 rises with the clock. Table 28 gives the power
that sign-off's power check measured at the typical corner on two windows
of the bench, and the current that the block draws from each rail at
0.7 V, beside C0's figures of Table 22. The bench workload is the figure of
the power goal. The SYN flood is the ring run's flood to rate macro 0 of
section 11.2, run at E0's period, which puts it at 7,500 to 12,800 ns
(cycles 9,740 to 16,622). The parent budgets the supply of the block on the
flood figure.

Table 28. Power and supply current of E0, run e0-4, and C0, run c0-10.

=======================================  ==========  ========  ==========  ===========
Window                                   Level, run  Power     Current     SRAM clock
                                                               a rail      pins
=======================================  ==========  ========  ==========  ===========
bench workload, 83,436.8 ns              E0, e0-4    67.35 mW  96 mA       4.37 mW
bench workload, 84,788 ns                C0, c0-10   66.6 mW   95 mA       4.3 mW
SYN flood, ring run, 7,500 to 12,800 ns  E0, e0-4    127.5 mW  182 mA      34.9 mW
SYN flood, ring run, 7,600 to 12,900 ns  C0, c0-10   121.4 mW  173 mA      32.3 mW
=======================================  ==========  ========  ==========  ===========

E0's flood current is above the 160 mA a rail that the supply plan gives
the block, as C0's is, so the parent's plan must take 182 mA.

Every figure of Table 28 includes the fixed macro power of Table 6. The
SRAM views are typical-only, so every figure is an estimate.

12.3 Static drop
----------------

The block's share of the static drop stays 2.0% (14 mV) of Table 5, on
A0's grid and feed points (section 5.2). Sign-off's IR analysis of run e0-4
at the power of each window gives 0.65% (4.53 mV) on the bench workload and
1.81% (12.7 mV) in the flood, both within 2.0%. C0 gives 0.59% and 1.70%
(section 11.3). The parent's share of 1.0% must hold at the flood current.

12.4 Spare cells
----------------

E0 has A0's spare clusters (section 7), placed in its own base layers at
the positions that C0's take. Figure 4 shows the clusters of run e0-4,
drawn as in Figure 1, and Tables 29 and 30 list them. None is used.

.. figure:: ../runs/e0_spare_map.png
   :width: 100%

   Figure 4. E0 spare clusters in the core, run e0-4.

.. include:: e0_spare_map.inc

The tables and the figure are generated from E0's final database by
``make e0-spare-map RUN=<run>``.

12.5 Differences from C0
------------------------

Table 31 lists what a parent sees differently in E0. The C0 entries are
those of run c0-10, and the E0 entries those of run e0-4 unless an entry
names another run.

Table 31. E0 against C0.

==================================  ====================================  ====================================
Item                                C0                                    E0
==================================  ====================================  ====================================
function                            B0's RTL, with every SRAM clock pin   C0's RTL, with ``inst_ready`` off
                                    behind its own clock gate             the install queue's gate enables
                                                                          and the same cycle behaviour at
                                                                          every port
``clk`` period                      833.3 ps                              769.2 ps
``hdr_*``, ``res_*`` budgets        330 ps                                305 ps
``inst_*``, ``cmpl_*`` budgets      420 ps                                388 ps
one-cycle bounds, scan, reset pins  833 ps                                769 ps
outline, pins, supply pins, grid    A0's                                  A0's (drop-in check)
clock insertion delay               Table 21                              Table 27
power on the bench workload, TT     66.6 mW, 95 mA a rail                 67.35 mW, 96 mA a rail
power in the SYN flood, TT          121.4 mW, 173 mA a rail               127.5 mW, 182 mA a rail
static drop, bench workload         0.59%                                 0.65%
static drop, SYN flood              1.70%                                 1.81%
sign-off                            passed                                passed (run e0-6)
cell name                           ``iasi_scr``                          ``iasi_scr``
base layers                         C0's own                              E0's own
spare cells                         1,568, none used                      1,568, none used
==================================  ====================================  ====================================

The parent's flow must keep E0's tie cells, long-net drivers and 26 SRAM
clock gates as they are, as for C0. E0's views share the cell name
``iasi_scr`` with A0's, B0's and C0's, because a parent holds one of them
in the slot. The hand-off name check reads E0's views of runs e0-4 and
e0-6 beside D1's and finds no name in both.
