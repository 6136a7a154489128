.. ----------------------------------------------------------------------
.. b0_eco.rst
.. B0 metal-only change from spare cells, runs b0-1 to b0-28
.. ----------------------------------------------------------------------

==============================================
B0 ECO on run r11: spare cells and rerouting
==============================================

The B0 change was made by ``flow/b0_eco.tcl`` on a copy of the final
database of run r11 (A0, commit f1f6112), and B0's reference netlist by the
``b0-synth`` target from the sources patched with eco/b0_rtl.patch. Both
changes of the specification (section 18) are built from placed spares of
the clusters of section 15.6. No cell was added, moved, resized or removed.

1 Mapping
=========

The delta logic was derived by hand from the patch, in the spare kinds,
and is proved by the equivalence check against B0's own synthesis. Fan-in
cones were not copied from the B0 netlist, and Yosys was not used to map
the delta. Every object is found by query. The admission pin is the one
load of ``admit_open`` inside the filter, through repair buffers. The
access registers are the flops whose D pins read ``ring_addr``,
``ring_write`` and ``ring_wdata[9]``. The flop of the DECODE state comes from
the one-hot code that Yosys reports for the access state machine
(``build/b0/access_fsm.log``), and the core reset is the output of the gate
that joins ``rst_sync`` and ``sweep_busy``. Each gate takes the free spare
of its kind nearest to its target, which for change 1 is the admission pin
and otherwise the drivers of its inputs.

Change 1 gives the filter's admission pin ``admit_open & ~alarm``, so that
admission, the punt verdict, the insert lines and the occupancy all stop at
the mark. Change 2 decodes address 3 from the inverted outputs of the
address flops, marks a write there as done, and adds the flag on a spare
scan flop, whose QN net is renamed ``u_regs/mark_punted`` after the RTL
register. The flop keeps its clock leaf and scan connections. Table 1 lists
the cells used.

Table 1. Spare cells used (``build/b0/reports/b0_eco_gates.rpt``).

======  ==========================  ===========  ========  ======
change  cell                        kind         x um      y um
======  ==========================  ===========  ========  ======
1       spare_c12_r2_invx1_22       INVx1        341.091   70.065
1       spare_c12_r2_and2x2_16      AND2x2       341.820   69.795
2       spare_c06_r2_nand3x1_20     NAND3x1      176.769   73.305
2       spare_c05_r2_nand3x1_20     NAND3x1      152.091   73.305
2       spare_c06_r2_nand2x1_2      NAND2x1      173.664   73.035
2       spare_c06_r2_nand2x1_14     NAND2x1      173.826   73.305
2       spare_c06_r2_nand2x1_23     NAND2x1      173.988   73.575
2       spare_c06_r2_nand2x1_13     NAND2x1      173.502   73.305
2       spare_c06_r2_or2x2_26       OR2x2        174.960   73.575
2       spare_c06_r2_nor3x1_31      NOR3x1       177.471   73.575
2       spare_c06_r2_nor2x1_3       NOR2x1       173.988   73.035
2       spare_c06_r2_nor2x1_15      NOR2x1       174.150   73.305
2       spare_c07_r2_nand3x1_20     NAND3x1      203.499   73.305
2       spare_c07_r2_nor3x1_31      NOR3x1       204.201   73.575
2       spare_c07_r2_invx1_22       INVx1        200.475   73.575
2       spare_c07_r2_and2x2_4       AND2x2       201.042   73.035
2       spare_c06_r2_sdfhx1_11      SDFHx1       177.795   73.035
2       spare_c07_r2_or2x2_5        OR2x2        201.366   73.035
2       spare_c07_r2_aoi22x1_30     AOI22x1      203.634   73.575
2       spare_c07_r2_invx1_1        INVx1        200.151   73.035
2       spare_c07_r2_nand2x1_2      NAND2x1      200.394   73.035
2       spare_c06_r2_nor2x1_25      NOR2x1       174.636   73.575
2       spare_c06_r2_aoi21x1_28     AOI21x1      175.986   73.575
2       spare_c06_r2_invx1_22       INVx1        173.745   73.575
======  ==========================  ===========  ========  ======

Change 1 takes 2 gates. Change 2 takes 21 gates and the flop, of which 11
gates decode the address. Every kind needed is in the clusters.

2 Equivalence
=============

Sign-off's ``equiv`` compared the netlist of the changed database with B0's
synthesis (``signoff run ... --only equiv``, one job). The same check was
run once with A0's unchanged final database in place of B0's, to see it
fail on a design without the change.

.. code-block:: text

   B0 database:  PASS  equiv        6 of 6 items passed, 102 s
   A0 database:  FAIL  equiv        5 of 6 items passed, 162 s
                 fail registers: 4723 of 13051 registers' next states differ from the
                 synthesised netlist: u_filter.entry_valid[0], ...
                 note: 1 registers of the synthesised netlist have no partner: u_regs.mark_punted

The B0 run read the database of trial 5 in Table 2, whose edits were
complete but whose routing had failed, because equivalence reads only the
netlist. The netlist of the final B0 database comes from the same edits.

3 Routing
=========

The plain way was tried first: the wires of the changed nets are
destroyed inside an incremental global route, and the detailed router runs
on the database with every other wire in place. Table 2 gives the trials.

Table 2. Routing trials on the database of run r11.

=====  ===================================================  =================================================
trial  setting                                              outcome
=====  ===================================================  =================================================
1      change 1 only, every guide kept                      stopped 3 minutes into the first iteration, ``DRT-1231``
2      both changes, guides of unchanged nets cleared       the same stop on the same pin
3      as 2, fill taken out and put back after routing      the same stop; pin access 6.5 instead of 4.2 minutes
4      as 2, net of the failing pin rerouted, second round  54 nets routed, then the unrouted-net check failed
5      as 4, database written ahead of the check            54,502 unchanged nets left without wires
6      every guide kept, retry on ``DRT-1231``               13,806 violations after the first iteration, not finished
=====  ===================================================  =================================================

.. code-block:: text

   [ERROR DRT-1231] Pin u_siphash/g_state\[13\].q\[86\]$_DFF_P_/SE does not have access point
   B0 routing round 1: no access point on u_siphash/g_state\[13\].q\[86\]$_DFF_P_/SE, net net5437 is rerouted as well

The pin is a scan-enable pin of an untouched SipHash flop. A0's database
holds an access point for it, but with the other wires in place the
router finds none. The script therefore reads the router's log, reroutes
the net of the named pin as well and runs the router again. Clearing the
guides of the unchanged nets (trials 2 to 5) kept the router from
rerouting them, but the router writes every net back, and a net without a
guide came back without its wire (trial 5). The final script keeps every
guide, so the router holds all nets and may move wires that the change
did not touch.

In trial 6 the router took every net as its own work. The first iteration
ended with 13,806 violations, against 86 in trial 5, and the second was at
20% after 2.5 minutes on three threads, so the run would not end before the
time set for this record. It was stopped there. No B0 final database,
GDS, netlist or SPEF was written, and ``flow/b0_finish.tcl`` has not run.

.. code-block:: text

   trial 5  [INFO DRT-0199]   Number of violations = 86.      (first iteration)
   trial 6  [INFO DRT-0199]   Number of violations = 13806.   (first iteration)

4 Run b0-1 on the frozen outline
================================

Run b0-1 ran the same script on the final database of round eco-4 (the
frozen outline, whose ECO rerouted only the changed nets), with B0's own
synthesis. The router needed no retry there:

.. code-block:: text

   B0 change 1: 2 spare cells
   B0 change 2: 22 spare cells
   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   B0 routing: 54 nets rerouted

On r11's database the router had met its own full reroute's wires; on the
database of an incremental ECO it started from 203 violations and ended
clean, so the DEF method was not needed. Sign-off of b0-1
(``signoff run signoff/iasi_scr_b0.toml``) passed design, structure, lvs,
placement, grid, crossings, parasitics, corners, power, bench, coverage
and routing, and failed three checks:

.. code-block:: text

   fail layer/M1: 52 changes: _0775_ (VIA12 new at 183.249 69.849), alarm (VIA12 new at 232.497 74.601), ...
   fail slew/func/SS: 4 pins over; worst spare_c12_r2_invx1_22/A 0.489 ns (at most 0.32)
   fail setup/func/SS: -0.43368 ns (at least 0), u_filter/occupancy[0]$_SDFF_PP0_/QN to u_filter/g_entry[4].u_tuple_gate/u_icg/ENA; 163 of 27452 endpoints miss

Its hold misses (hdr_data[170], -7.4 ps) belong to the A0 database of
round eco-4, which predates the tree stage's input hold repair, and are
not B0's. The layer comparison of the two GDS files found M1 different in
101 shapes and every other base layer equal.

The setup miss is the design of change 1, not its mapping. The admission
term takes ``alarm``, A0's comparison of the occupancy with the mark,
which A0 timed only into a status bit, so synthesis built it from small
cells: 483 ps from the occupancy register to the comparator's output
inverter. Change 1 puts it ahead of the cycle-16 decision, which already
takes about 330 ps to the 48 entry gate enables. No choice of spare cells
recovers 430 ps. An exact rule registered a cycle early would need the
comparison for the occupancy less one, as it is and plus one (an insert,
no change or a free in the cycle before), three comparators and flops,
beyond 30 gates. A rule on the previous cycle's occupancy fits in one
spare flop but lets a back-to-back insert pass the mark by one entry,
which the specification does not allow.

The slew misses come from the same net: the comparator's INVx1 drives the
spare inverter 110 um away. The M1 changes are the VIA12s that land new
connections on cell pins. Their M1 enclosure is 18 by 22 nm, and where the
router lands one on an 18 nm horizontal segment of a pin, it reaches past
the pin by 2 nm on each side. sign-off's frozen check counts 52 of them,
and the XOR finds 101 M1 shapes.

5 Run b0-2 on the database of run r13
=====================================

Run b0-2 is ``make signoff-b0-all`` on the final database of run r13 (A0
signed off), at four threads. The change took the same 2 and 22 spare
cells and the router ended with no violation after four iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 190.
   [INFO DRT-0199]   Number of violations = 0.
   B0 routing: 54 nets rerouted

Sign-off passed 26 checks, equiv, rtl, bench, gatesim, coverage, mutants,
drc, lvs, routing, ir and the goals among them, and left three open under
their pending rows:

.. code-block:: text

   OPEN  frozen   fail layer/M1: 53 changes: _0775_ (VIA12 new at 183.249 69.849), ...
   FAIL  electrical  fail slew/func/SS: 4 pins over; worst spare_c12_r2_invx1_22/A 0.4441 ns (at most 0.32)
   OPEN  slack    fail setup/func/SS: -0.37992 ns (at least 0), u_filter/occupancy[0]$_SDFF_PP0_/QN to u_filter/g_entry[41].u_tuple_gate/u_icg/ENA; 160 of 27452 endpoints miss

The slew row was added after this run, and the record row of B0 was
written by ``signoff run --record`` on the same database. The frozen
figures are cells_added, cells_removed, cells_moved and cells_resized 0,
and nets_rerouted 56, two more than the 54 changed nets whose wires the
script destroyed, so the router moved two other nets' wires. Hold was +0.56 ps at FF, setup at TT -27.8 ps. The layer
comparison (runs/b0_layers.rst) found 99 merged M1 shapes different and
every other layer below V1 equal. The scan shift passed through its 17
chains, with the flag's flop in its chain.

Table 3. B0 runs.

=====  ==============  ============  ==========  =========  =========  =========
run    A0 database     nets routed   setup SS    hold FF    slew SS    M1 shapes
=====  ==============  ============  ==========  =========  =========  =========
b0-1   round eco-4     54            -433.7 ps   --         489 ps     101
b0-2   run r13         54            -379.9 ps   +0.56 ps   444 ps     99
=====  ==============  ============  ==========  =========  =========  =========

6 Runs b0-3 to b0-5 on the database of run r15
==============================================

Run b0-3 is the B0 part of the release run r15, with the change of runs
b0-1 and b0-2. Run r15 repeated run r13's A0 database, and b0-3 repeated
b0-2 to the figure (setup -379.9 ps, 160 endpoints, slew 444 ps, 53 VIA12
changes, 99 M1 shapes).

Runs b0-4 and b0-5 try a different design of change 1 on the same
database. A0's alarm comparator stands about 110 um from the filter's
decision logic and was timed only into a status bit. Change 1 now builds
its own comparison of the occupancy with the mark from spares beside the
two registers, which sit within 60 um of each other near x = 200 um: a
carry-lookahead comparator of four gate levels, 22 gates, fed by the
occupancy flops' QN nets and the outputs of the inverters that A0 puts on
the mark flops. One spare AND2 joins its inverted output to
``admit_open`` at the first of A0's two repair buffers that carry
``admit_open`` to the filter's admission pin, so A0's buffering carries
the term across the filter. Change 1 takes 23 spare cells, change 2 is
unchanged at 22. Before routing, a placement-parasitics estimate on run
r15's tree-stage database read -184.9 ps, against +96 ps on A0's own
admission path.

Run b0-4 also put V1 blockages over the horizontal parts of the 147 pins
that the change connects (244 blockages), to keep every new VIA12 on a
vertical part of its pin, where its M1 enclosure lies inside the pin. The
router stalled:

.. code-block:: text

   B0 routing: 244 V1 blockages on 147 connected pins
   [INFO DRT-0199]   Number of violations = 57.    (iterations 12 to 16)
   Viol/Layer          M1     V1
   Cut Spacing          0      6
   Short                0     50

The blockages overlap A0's own vias on some of those pins, so the shorts
cannot be repaired. The run was stopped and the blockages taken out of the
script. Run b0-5 is the script of commit e147966:

.. code-block:: text

   B0 change 1: 23 spare cells
   B0 change 2: 22 spare cells
   [INFO DRT-0199]   Number of violations = 286.
   [INFO DRT-0199]   Number of violations = 0.     (fourth iteration)
   B0 routing: 90 nets rerouted
   B0 final  setup WNS  -195.5 ps  TNS  -18633.1 ps  hold WNS     0.4 ps

Sign-off of b0-5 with the pending list of this commit (``signoff run signoff/iasi_scr_b0.toml --record``, which wrote B0's row of runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN iasi_scr_b0 (not signed off): 27 passed; open: frozen, slack; not applicable: antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.19554 ns (at least 0), u_regs/high_water[3]$_SDFFE_PP0P_/QN to
        u_filter/g_entry[4].u_tuple_gate/u_icg/ENA; 145 of 27452 endpoints miss, by 18.63 ns in all
   fail layer/M1: 90 changes: _0775_ (VIA12 new at 202.419 45.783), admit_open (VIA12 new at 230.553 74.601), ...

The slew misses are gone, because no spare input now hangs on a long net,
and setup at TT passes. Setup at SS misses by 195.5 ps. The worst path
runs from the mark flop through A0's inverter (71.5 ps) and five spare
levels (228.5 ps, of which 78.6 ps is one NAND2 that had to be taken from
a third cluster) to the AND2, then through A0's admission buffers and decision
logic (417 ps) to an entry clock gate, whose clock arrives 149 ps before
the mark flop's. A0 left about 96 ps on the admission path, and
the comparison takes 300 ps from the flop's output in x1 cells at SS. The exact rule
registered a cycle early needs three comparisons and a multiplexer on
the late insert, beyond 30 gates.

Table 4. B0 runs on the database of run r15.

=====  ============================  ==========  ==========  =========  =========  =========
run    change 1                      nets        setup SS    hold FF    slew SS    M1 VIA12
=====  ============================  ==========  ==========  =========  =========  =========
b0-3   A0's comparator, 2 cells      54          -379.9 ps   +0.56 ps   444 ps     53
b0-4   own comparator, V1 blockages  --          --          --         --         --
b0-5   own comparator, 23 cells      90          -195.5 ps   +0.45 ps   pass       90
=====  ============================  ==========  ==========  =========  =========  =========

8 Runs b0-6 to b0-10: the join after the admission gate
=======================================================

Run b0-5's path report showed where the time went. ``admit_open`` enters
the filter at one pin, the B input of an OA21 whose output is
``(A1 | A2) & admit_open``. A BUFx3 repeats that output to six loads, and
every use of ``admit_open`` in the filter passes through it. Replacing
``admit_open`` by ``admit_open & ~alarm`` therefore gives that net
``& ~alarm`` and changes nothing else, so the mark can join after the
gate and its buffer, where the signal fans out, instead of ahead of A0's
repair buffers. A0's path reaches the BUFx3's output 207 ps after
``admit_open`` leaves its flop, which the comparison can use. The script
now finds that point by query: the gate that ``admit_open`` reaches must
pass it as a factor of an AND, and the single-load buffers after it are
followed to the first net with several loads. Its loads stand in two
groups 50 um apart, and one spare AND2 beside each group drives it. The
mark's bits 0 to 5 are inverted by a spare beside each flop, because A0's
inverters there carry other loads (71.5 ps on bit 3 in run b0-5). Change 1
takes 30 spare cells, the limit, and change 2 stays at 22.

Where the change takes a VIA12 away, the script now draws its M1
enclosure again as an M1 rectangle of the pin's net, so that A0's M1
stays. It lists every VIA12 before the change and after the routing, and
writes both lists' differences to ``b0_m1_vias.rpt``.

Run b0-6a (``*``) also set the router's via-in-pin rule on M1, which keeps
each new VIA12's enclosure inside its pin. The router then found no access
point on pins of neighbouring nets that it rerouted, clock buffers among
them, and the run was stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin clkbuf_3_2__f_u_filter\/entry_clk\[45\]/Y does not have access point
   [ERROR DRT-1231] Pin u_filter/_13796_/Y does not have access point
   B0 routing round 1: no access point on spare_c01_r2_oai21x1_8/A1, net spare_c01_r2_tie_lo is rerouted as well

The rule was taken out, and the retry now lifts a spare's do-not-touch
while it reconnects the pin. Runs b0-6 to b0-9 (``*``) are trials of the
script before commit 9999cd3, all on run r15's final database at eight threads:

- b0-6: sign-off setup -65.0 ps at SS on 49 endpoints. The comparator's
  gates, each taken from the nearest cluster with a free spare of its
  kind, spread over four clusters, and its last AOI21 drove 20.9 fF over
  50 um (121.4 ps). The routing check failed on five restored enclosures,
  each 14 nm from a new VIA12 of the same tie net on the same pin. M1
  differed in 89 shapes, against 165 in run b0-5.
- b0-7: the comparator is taken from the two clusters nearest the
  registers, which hold exactly the kinds that it needs. Change 1's worst
  path came to -1.4 ps, and the worst path of the block moved to the flag
  of change 2 (-54.2 ps): the punt, which arrives late, passed its AOI22,
  an inverter 30 um away and a NAND2 in another row before the flop.
- b0-8: the comparator's last two levels go into the cluster nearer the
  admission loads. The flag's flop and its one gate stand beside the
  punt's register, and the reset joins the gate's two other terms ahead of
  it, in the same four gates. Setup passed at every corner in sign-off
  (+12.5 ps at SS, the same path as A0's). M1 differed in 103 shapes, and
  four restored enclosures failed the routing check, each within M1
  spacing of a new VIA12 of another net or of its own net.
- b0-9: enclosures were left out on every pin that its net reaches
  through a new VIA12. Only 6 of 261 were drawn again, so the run was
  stopped before sign-off.

Run b0-10 is the script of commit 9999cd3. It draws an enclosure again unless a
new VIA12 of another net, or of its own net without touching it, stands
closer than M1's spacing.

.. code-block:: text

   B0 change 1 comparator in spare_c07_r2 spare_c08_r2
   B0 change 1: 30 spare cells
   B0 change 2: 22 spare cells
   B0 routing: 98 nets rerouted
   B0 M1: 261 VIA12 of A0 removed, 137 enclosures drawn again, 124 left out beside a new VIA12; 315 VIA12 added
   B0 final  setup WNS    12.5 ps  TNS       0.0 ps  hold WNS     0.7 ps  TNS       0.0 ps

Sign-off of run b0-10, which wrote B0's rows of runs/signoff.csv
(``signoff run --record``). Its copy of the project stood outside the
checkout's folder, so the lock check had nothing to compare:

.. code-block:: text

   SIGNOFF OPEN iasi_scr_b0 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   fail layer/M1: 96 changes: _0775_ (VIA12 new at 176.391 74.673), alarm (VIA12 new at 203.499 74.673), ...

Setup, hold, slew, routing, DRC, LVS, equivalence and the goals pass. M1
differs from A0 in 118 merged shapes (runs/b0_layers.rst), and the scan
shift passed through the 17 chains of b0-10's database.

Table 5. B0 runs b0-5 to b0-10 on the database of run r15.

=======  ====================================  ==========  =========  ======  =========
run      change                                setup SS    hold FF    M1      routing
=======  ====================================  ==========  =========  ======  =========
b0-5     join ahead of A0's buffers            -195.5 ps   +0.45 ps   165     pass
b0-6     join after the gate, enclosures       -65.0 ps    +0.43 ps   89      5 M1 faults
b0-7     comparator in two clusters            -54.2 ps    +0.51 ps   115     8 M1 faults
b0-8     last levels and flag placed           +12.5 ps    +0.7 ps    103     4 M1 faults
b0-10    enclosures kept clear of new vias     +12.5 ps    +0.7 ps    118     pass
=======  ====================================  ==========  =========  ======  =========

9 Runs b0-11 to b0-23: held wires
=================================

Run r16 rebuilt A0 from a fresh clone (runs/release_1.2.rst). Run b0-11 ran
the script of commit 9999cd3 on its final database and repeated run b0-10:
setup +12.5 ps at SS, hold +0.7 ps at FF, and 96 items under sign-off's
frozen layer/M1. The first item it lists, a VIA12 of ``_0775_`` at
(176.391, 74.673) on ``spare_c06_r2_and2x2_16/B``, lies with its whole
enclosure inside the pin's vertical bar (176.382 to 176.400 by 74.554 to
74.756 um). The frozen check therefore counts every VIA12 that the change
adds on an M1 pin, also where the M1 mask does not change, and the layer
comparison is the measure of whether it does.

Commits 5e0d876 and e50384c rebuilt the routing on the held-wire method
of ``signoff help closing``. The ECO script made the edits and wrote a
DEF, and a routing session of its own read it, turned every net that it
did not route into a special net with its wire as special wiring, routed
the changed nets and wrote their wires back path by path. A tie net that
only lost spare inputs kept its wire, pruned of the branches to the freed
pins. Where the ECO took a VIA12 away, its enclosure was drawn again.
The trials ran on run r16's databases at four to eight threads:

- b0-12 (``*``, on the routed database ahead of A0's ECO round): the
  router's via-in-pin rule on M1 held no enclosure inside its pin. 30 of
  210 new VIA12 stood on the 18 nm horizontal parts of pins.
- b0-13 to b0-16 (``*``): the routing session read copies of the cell
  masters whose pins were shrunk to where a VIA12 fits inside one of their
  rectangles. Shrinking every cell's pins left untouched pins without an
  access point (``DRT-0073``), and shrinking a bar as wide as the via to
  2 nm, or to 2 nm squares on the M2 tracks, left 123 of 340 routed pins
  without one. Bars that kept their width (b0-15) gave every pin an access
  point, and 3 of 239 new VIA12 stood on an M1 track at a bar's edge: M1
  differed in 3 shapes.
- b0-17 (``*``): those 3 vias were moved along their M2 wire onto the
  bar's axis. No new VIA12 stood outside its pin, and the layer comparison
  found every layer below V1, M1 included, equal to A0's. Sign-off's
  routing check failed. The pruning had cut two tie nets open and left two
  vias with one layer bare, and the routing session had not held its
  wires to the corner spacing rule against special wiring (24 faults
  against held nets, on M2 and M3). With two shorts and one
  minimum-area fault, 29 items failed.
- b0-18 (``*``): as b0-17 with DRC patches no longer taken as live
  metal by the pruning. It was not taken to sign-off.
- b0-19 (``*``, commit 5e0d876): the pruning was mended, and every held
  net that the router's check in B0's database found a violation against
  was routed too in a further round. The third round ended clean with 121
  nets rerouted, and one via stayed off its axis (M1: 1 shape). Sign-off's
  routing check then found 48 corner spacing faults and 8 more around one
  moved via.
- b0-21 (commit e50384c, the B0 part of run r16): the routing session ran
  once and the router mended the rest in B0's own database. The global
  router's guides made it route the changed nets afresh (334 faults in
  its first pass), so 98 new VIA12 stood outside their pins and M1
  differed in 102 shapes. The routing check failed on six enclosures drawn
  again on tie nets within M1 spacing of a new via of the same net, which
  the script's test passed over.
- b0-20 and b0-22 (``*``): b0-20 was b0-19's script in run r16's build,
  stopped when its sign-off began. In b0-22 the routing of B0's own
  database took guides made from the new wires, and the router stopped on
  a spare's output pin without an access point (``DRT-1231``); rerouting
  that net made it take every net as its own work (5,705 faults at 80%
  of its first pass), and skipping pin access crashed it. Both were
  stopped.

.. code-block:: text

   b0-15  B0 M1: 239 VIA12 added, 3 with an enclosure outside its pin
   b0-17  B0 M1: 3 new VIA12 off their bar's axis, 3 moved onto it
          B0 M1: 188 VIA12 of A0 removed, 111 inside their pins, 77 enclosures drawn again, 0 left out
          BASE LAYERS MATCH
   b0-21  B0 M1: 333 VIA12 added, 98 with an enclosure outside its pin
          fail rules/Metal_Spacing/M1: 6 in .../routing/violations.txt: spare_c05_r2_tie_lo at 151.668 74.385 um, ...

Commit 27b1fe0 took B0's ECO back to the routing of commit 9999cd3, which
passes every check but the frozen M1, and the release carries it (run
b0-23, runs/release_1.2.rst). The held-wire scripts stand in commit e50384c.

Table 6. B0 runs b0-11 to b0-23 on run r16's databases.

=======  ==========================================  =========  ===========  ============
run      routing                                     M1 shapes  new VIA12    routing check
                                                                off pin
=======  ==========================================  =========  ===========  ============
b0-11    9999cd3, changed nets in B0's database      --         --           --
b0-12    held wires, via-in-pin rule                 --         30 of 210    --
b0-15    held wires, routed pins shrunk              3          3 of 239     --
b0-17    as b0-15, vias moved onto the bar's axis    0          0 of 239     fail (29)
b0-19    held nets with faults routed as well        1          1 of 432     fail (56)
b0-21    held wires, then repair in B0's database    102        98 of 333    fail (6)
b0-23    9999cd3 again (release)                     118        --           pass
=======  ==========================================  =========  ===========  ============

10 Runs b0-24 to b0-27: held wires, mended in place
===================================================

Commit 49aaeed goes back to the held-wire routing of section 9 and mends
what it leaves in B0's own database, without routing again. The routing
session runs once, as in trial b0-17, and its wires come back by path.
Then, in this order: vias off a bar's axis are moved onto it, the M1
enclosures of removed VIA12 are drawn again, and ``flow/b0_patch.tcl``
runs the router's check over the changed nets' region (their wires'
bounding box and 1 um around it) and mends the faults that name a changed
net.

A corner spacing fault between a changed net and a held wire is two line
ends on neighbouring tracks, 18 nm apart across the tracks and 2 or 8 nm
apart along them, where M2 and M3 want 20 nm between convex corners. A
held wire may not change, so the changed net's shape at the fault is
drawn on along the track until it overlaps the other end by 9 nm, where
the two stand at the 18 nm of neighbouring tracks. If that leaves the
fault or a new fault of a changed net within 0.5 um, the patch is taken
off and one of 18 nm and then one of 1 nm is tried, and then the same on
the other changed net that the fault names. An M1 fault at an enclosure
drawn again is mended by leaving that enclosure out. The router keeps the
layout that its first check in a session read, so each check runs in a
session of its own on a copy of the database (``flow/b0_check.tcl``).

On the database of trial b0-17 (section 9), one round of patches mended
all 23 corner spacing faults that the router's check found there. The
shorts and the minimum-area fault of that trial's pruning were left, as
no patch applies to them.

The trials ran on run r16's final database at eight threads:

- b0-24 (``*``): commit e50384c's routing with its repair in B0's
  database replaced by the patches. The script stopped before them, on an
  enclosure to be drawn again on ``_0775_``, which had no wire: after the
  incremental global route's end, called after the routed wires were
  written back, the changed nets stood without their wires, and no via was
  found off a bar's axis. That global route (whose guides the repair had
  used) was taken out.
- b0-25 (``*``): with a new VIA12 of the same net beside it counted too,
  18 enclosures were left out. The patches mended 25 corner spacing
  faults and left a short and a minimum-area fault on M2 at
  ``spare_c09_r2_sdfhx1_11/D``: the flop's D pin has an M2 shape, on which
  A0's tie net landed a VIA23 that the pruning, which looked at M1 alone,
  kept. The pruning now takes every routing layer of a pin, and the
  same-net rule was taken out again, leaving the router's check to judge
  each enclosure.
- b0-26 (``*``, the script of commit 49aaeed): see below.

.. code-block:: text

   B0 routing: 7 nets pruned by 155 paths, 91 nets to route
   B0 routing: 98 nets changed, 91 routed with the rest held
   B0 M1: 3 new VIA12 off their bar's axis moved onto it
   B0 M1: 186 VIA12 of A0 removed, 109 inside their pins, 77 enclosures drawn again, 0 left out
   B0 M1: 237 VIA12 added, 0 with an enclosure outside its pin
   B0 patches: router's check over 147.189 44.427 274.659 76.437 um found 25 faults of changed nets, 25 corner spacing faults mended, 0 left
   B0 final  setup WNS    12.6 ps  TNS       0.0 ps  hold WNS     0.6 ps  TNS       0.0 ps

The 25 patches are each 9 nm past the corner, on 19 changed nets, two of
them tie nets (``build/b0/reports/b0_patches.rpt``; run b0-27's, the same,
is kept as runs/b0_patches_b0-27.txt). Sign-off's routing and
DRC checks of b0-26 (``signoff run ... --only routing,drc,frozen``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 415 s
   PASS  drc          3 of 3 items passed, 661 s
   OPEN  frozen       8 of 9 items passed, 191 s
         fail layer/M1: 99 changes: _0775_ (VIA12 new at 176.391 74.673), alarm (VIA12 new at 203.499 74.601), ...

and the layer comparison:

.. code-block:: text

   Layers that differ: 20/0 M2 drawing (836 shapes, 0 texts), 21/0 V1 drawing (401 shapes, 0 texts), ...
   BASE LAYERS MATCH

So B0's M1 is A0's, and sign-off's frozen check still lists the 99 nets
whose VIA12 or M1 wires changed as objects: it counts a via whose
enclosure lies inside its pin, and an enclosure drawn again where A0 had
a via, although neither changes the M1 mask. That item now stands in
signoff/pending as a ``tool:`` row, with the layer comparison in its place.

Run b0-27 is the B0 part of the release run r17 (``make signoff`` on a
fresh clone of commit 49aaeed, runs/release_1.2.rst), whose A0 database is
the same file as run r16's. Its ECO log gave every figure of b0-26. Its sign-off in the make:

.. code-block:: text

   SIGNOFF OPEN iasi_scr_b0 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   fail layer/M1: 99 changes: _0775_ (VIA12 new at 176.391 74.673), alarm (VIA12 new at 203.499 74.601), ...

Setup is +12.6 ps at SS, hold +0.63 ps at FF, and routing, DRC, LVS,
equivalence, the RTL comparison, gate-level simulation, bench, coverage,
mutants, IR drop, the lock and the goals pass. No cell was added, removed,
moved or resized, and sign-off counts 99 nets rerouted. The layer
comparison finds no layer below V1 differing (runs/b0_layers.rst), the
scan shift passes through the 17 chains, and 52 of 1,568 spare cells are
used, as in run b0-23.

Table 7. B0 runs b0-24 to b0-27 on run r16's final database (r17's is the
same file).

=======  ===========================================  =========  ===========  =============
run      routing                                      M1 shapes  faults left  routing check
=======  ===========================================  =========  ===========  =============
b0-24    held wires, then the global route's end      --         --           --
b0-25    as b0-26, same-net rule, M1 pruning only     --         2            --
b0-26    held wires, patches                          0          0            pass
b0-27    as b0-26 (release run r17)                   0          0            pass
=======  ===========================================  =========  ===========  =============

11 Exception list of the frozen check
=====================================

Sign-off's frozen check compares each net's VIA12 and M1 wires as
objects, so it lists the 99 nets whose VIA12 changed in runs b0-26 and
b0-27 although the M1 mask is A0's. Its configuration takes an exception
list of such nets with a reason (``[frozen] except``), and that list is
now generated from the change's own record rather than kept as a
``tool:`` row:

- ``flow/b0_eco.tcl`` records every net's wiring on V0 and M1 (vias with
  a box there, segments and rectangles, and the supply nets' special
  wiring) and the M1 shapes of its pins, once before the change and once
  after the patches (``flow/b0_record.tcl``), and writes each net that
  differs, with both sides, to ``build/b0/reports/b0_m1_record.txt``.
- ``scripts/b0_frozen_except.py`` classifies each difference of each net:
  a new VIA12 whose whole M1 enclosure lies inside the M1 shapes of one
  pin on the same net; a removed VIA12 whose enclosure lay inside one pin
  of the net; a removed VIA12 whose every M1 box is drawn again with the
  same box; and an M1 rectangle that B0 adds with the box of such a
  removed enclosure. A net with any other difference (an M1 wire, an
  enclosure outside its pin, a V0 change, another via) is left off, and
  the script names it and the reason. It writes the list with its reason
  to ``signoff/iasi_scr_b0.except.toml``, which the B0 configuration
  includes; ``make b0-except-record`` copies it there.
- ``make b0-except-check``, run by ``make signoff``, generates the list
  again from the build's record and fails when it differs from the
  committed file or leaves a net off. ``make b0-except-bad`` runs the
  generator on a small record with each kind of difference: it lists the
  allowed ones, leaves off an M1 wire, an enclosure outside its pin (also
  one inside two pins together but neither alone), a removed VIA12 outside
  its pin, a removed M1 wire and a V0 shape, fails on a record cut short,
  and the comparison fails on the list made from it.
- The layer comparison stays the measure of the masks. ``make
  compare-layers-bad`` now also adds one M1 shape, 72 nm long, to the
  enclosure of a new VIA12 of the first listed net, outside every M1
  shape of that net's pins, in a copy of B0's GDS, and the comparison
  must fail on it naming 19/0 M1.

On the database of run b0-27, which the ECO with the record made again
bit for bit (the same ``eco.odb``), the record holds 99 nets and all 99
are listed:

.. code-block:: text

   nets differing on V0 and M1: 99; listed: 99; left off: 0
   differences of the listed nets: new VIA12, inside pin: 248; removed VIA12, inside pin: 120; removed VIA12, drawn again: 77; enclosure drawn again: 77

The record counts by net, so a VIA12 that stays in its place on another
net counts as removed from one net and new on the other; the ECO log,
which counts by place, gives 237 new and 186 removed. By the kinds of
their differences the 99 nets are: 36 with new VIA12 alone; 21 with new
VIA12 and an enclosure drawn again; 10 with new VIA12, an enclosure drawn
again and a removed VIA12 drawn again; 19 with all four kinds; 4 with new
and removed VIA12 inside pins; 1 with new VIA12, a removed one inside its
pin and an enclosure drawn again; 7 with removed VIA12 alone, inside their
pins or drawn again; and 1 with a removed VIA12 inside its pin alone.
A run of the frozen check alone on b0-27's database with this list
passed, with the note ``layer/M1: frozen.except allows 99 changes``; the
check's other items (base_layers, placement, ports, pins, pin_order,
outline, clock_tree, layer/V0) have no exception.

Run b0-28 is ``make b0`` with commit 1bf2938 in a build on run r16's
final database, the ECO with the record, the list generated again and
compared with the committed one (``make b0-except-check``: equal, none
left off), and then ``signoff run signoff/iasi_scr_b0.toml --record`` in
full at five threads (28 minutes):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 234 s
         note: layer/M1: frozen.except allows 99 changes
   SIGNOFF PASS iasi_scr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +12.6 ps at SS and hold +0.63 ps at FF, as in b0-27; the
record check is not applicable in a ``--record`` run, which wrote B0's
rows of runs/signoff.csv. ``make compare-layers-bad`` on the same build
passed its cases; the new one added an M1 shape at (176.310, 74.662) to
(176.382, 74.684) um beside a new VIA12 of ``_0775_``, and the comparison
failed on it:

.. code-block:: text

   Layers that differ: 19/0 M1 drawing (2 shapes, 0 texts)
   BASE LAYERS DIFFER: 19/0 M1 drawing

12 Open
=======

- Once a net is on the exception list, sign-off's frozen check passes
  every change of its wiring on V0 and M1. What keeps a change of the
  mask from hiding there is the generator, which lists a net only when
  each of its differences in the database's record is one of the allowed
  kinds, and the layer comparison of the two GDS files, which fails on any
  M1 shape added to a listed net (``make compare-layers-bad``). The record
  is read from the databases, not from the GDS.
- The patches rest on the router's own check, which sign-off's routing
  and DRC checks confirmed in runs b0-26 and b0-27. Sign-off's DRC deck
  ran on 88 of the die's 440 windows in each run (another ``--seed`` draws
  others), and which of them hold changed wires was not looked at; the
  router's check covered the whole changed region, and sign-off's routing
  check the whole die.
- The flop of the DECODE state is found from Yosys's report on the RTL of
  the register block alone, and rests on synthesis giving the same one-hot
  order in the full run. The equivalence pass confirms it for the
  databases it ran on.
