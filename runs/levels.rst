.. ----------------------------------------------------------------------
.. levels.rst
.. Targets, results and closed work of each level
.. ----------------------------------------------------------------------

======================
Iasi-SCR design levels
======================

Iasi-SCR is a per-VIP SYN-cookie responder for one 800G ingress pipe of a
load-balancing switch. It takes one parsed IPv4/TCP header every cycle at
1.2 GHz, answers SYNs to a VIP with a SipHash-1-3 cookie under a per-VIP
token-bucket meter, validates returning ACKs, and queues an install record
for each new flow. It is one flat ASAP7 block with 16 SRAM macros and about
55,000 placed cells, built from hand-written SystemVerilog through
OpenROAD-flow-scripts synthesis and the project's own Tcl stages. A0 is the
first stepping. B0 is a metal-only change of A0 built from its placed spare
cells. D1 is the same function as B0 hardened again, as the cell
``iasi_scr_d1``, for a second slot about twice as long as it is high, with
its own outline, pins, grid, clock trunk, shared tie cells and hand-off
names. C0 is a full-layer stepping of A0's slot with B0's function, in which
every SRAM clock pin has a clock gate of its own, so that the block draws
66.6 mW on the bench workload against its 110 mW budget, where A0 draws
146.6 mW. C0 keeps A0's outline, pins, grid and floorplan, and its hand-off
views name the cell ``iasi_scr``.

E0 is the speed grade, for switches that run their pipes 8% above line rate.
It is C0 closed again at 1.3 GHz (769.2 ps), with C0's function, SRAM clock
gates, outline, pins, grid, supply pins and floorplan and A0's macro
positions, and its hand-off views name the cell ``iasi_scr``. E0 is built
and closes timing at 769.2 ps. Its sign-off passes in run e0-5 of the
working build, but not yet in a release run (section 5).

Each level is flat, and D1, C0 and E0 are separate cells rather than
partitions of A0, so flat timing across a hierarchy does not apply.

Timing, power and IR figures rest on the SRAMs' typical-only views and are
estimates. Every table names the run that made each figure, and every run
has a row in runs/runs.rst and a record beside it.

1 A0
====

A0 is the first stepping. Table 1 gives its targets and the figures
measured.

Table 1. A0 targets and results.

==========================================  ======================  ========================================  ========================
Target                                      Required                Measured                                  Run, commit
==========================================  ======================  ========================================  ========================
header rate                                 100%                    100%                                      r15, 6e0f22e (bench
                                                                                                              workload)
mean install interval, bench workload       at most 4 cycles        2.385 cycles                              r15, 6e0f22e
header to result latency                    at most 25 cycles       18 cycles                                 r15, 6e0f22e
line and branch coverage                    90%                     99.4% and 98.7%                           r15, 6e0f22e
mutants caught, all and control             26 of 30, 14 of 20      30 of 30, 20 of 20                        r15, 6e0f22e
setup at SS, 5% OCV, 25 ps uncertainty      0 ps                    +12.6 ps                                  r15, 6e0f22e
hold at FF, 10 ps uncertainty               0 ps                    +0.45 ps                                  r15, 6e0f22e
slew at SS                                  320 ps                  254 ps worst                              r15, 6e0f22e
port registers from the mean clock arrival  41.7 ps (5%)            18.3 ps                                   r15, 6e0f22e
tap-to-tap skew of the core trunk           15 ps                   15.4 ps SS, 13.2 ps FF (final             r15, 6e0f22e
                                                                    parasitics)
static IR drop                              2.0%                    1.69% VDD, 1.67% VSS                      r19, 5796d31
DRC, LVS, routing                           pass                    pass (router: 0 violations)               r15, 6e0f22e
RTL random comparison, equivalence          pass                    pass                                      r15, 6e0f22e
power on the bench workload                 none                    146.6 mW                                  r15, 6e0f22e
die area at RTL freeze                      39,838 to 39,878 um2    39,858.0 um2 (436.752 x 91.260 um)        r15, 6e0f22e
utilization including spares                48%                     48.2% final                               r15, 6e0f22e
placed cells                                about 50,000            55,328                                    r15, 6e0f22e
SLVT share of cells                         at most 35%             12.4%                                     r15, 6e0f22e
spare area, spare distance                  about 2%, 25 um         2.06%, 23.5 um                            r15, 6e0f22e
scan chains shift                           17 chains               13,054 flops pass                         r15, 6e0f22e
ECO nets rerouted                           changed nets only       1,147 of 54,711                           r15, 6e0f22e
==========================================  ======================  ========================================  ========================

Runs r16 (e40a8fc), r17 (49aaeed) and r18 (1bf2938), the release runs, gave
the same A0 figures wherever their sign-off reports state them: slack,
power, VDD IR drop, port-register skew, coverage, mutants, the bench
figures, areas and the cell count. Run r24 (9765766) gave A0's setup, hold,
power, VDD IR drop, cell count and utilization again.

Closed for A0 and for the design as a whole:

- the specification, interface and integration documents and the review
  table
- the reference model and its bench cases
- the RTL of every unit with all 16 SRAMs at size, frozen at 2cad036 with
  one recorded change (97b8a17, the reply MSS decoded in cycle 17, from a
  sign-off report)
- the testbench
- constraints for modes ``func`` and ``shift``
- the whole flow from synthesis through the fixed outline, the power grid
  with its macro grids, spares, placement, scan stitching, the clock tree
  with the designed trunk, global and detailed routing, a timing ECO round
  that reroutes only the changed nets, fill, extraction, GDS and the
  hand-off views
- the scan shift simulation and the four-state reset run on the final
  database
- A0's sign-off (``SIGNOFF PASS``, runs r13, r14 and r15)

2 B0
====

B0 is a metal-only change of A0 built from its placed spare cells. It
changes admission to the pending-flow filter and adds one status flag, and
it keeps A0's outline, pins, supply pins and base layers. Table 2 gives its
targets and the figures measured.

Table 2. B0 targets and results.

================================================  ======================  ========================================  ========================
Target                                            Required                Measured                                  Run, commit
================================================  ======================  ========================================  ========================
gates per change                                  at most 30              30, and 21 gates with one spare flop      b0-29 (r18), 1bf2938
base layers unchanged                             0 shapes                0 on every layer below V1, M1 included    b0-29 (r18), 1bf2938
                                                                          (layer comparison)
setup at SS                                       0 ps                    +12.6 ps (TT passes)                      b0-29 (r18), 1bf2938
hold at FF                                        0 ps                    +0.63 ps                                  b0-29 (r18), 1bf2938
slew at SS                                        320 ps                  pass                                      b0-29 (r18), 1bf2938
equivalence to its RTL, bench, DRC, LVS, routing  pass                    pass                                      b0-29 (r18), 1bf2938
cells added, removed, moved, resized              0                       0 (99 nets rerouted)                      b0-29 (r18), 1bf2938
frozen check                                      pass                    pass, with 99 nets on the generated       b0-29 (r18), 1bf2938
                                                                          exception list (248 new VIA12 inside
                                                                          pins, 120 removed inside pins, 77
                                                                          removed with the enclosure drawn again)
sign-off                                          ``SIGNOFF PASS``,       ``SIGNOFF PASS``, ``--release`` passes    b0-29 (r18), 1bf2938
                                                  ``--release``
================================================  ======================  ========================================  ========================

Closed for B0:

- B0's slew (run b0-5) and setup (runs b0-10 and b0-23), closed by building
  its comparison beside the registers and joining it after A0's admission
  gate
- B0's RTL, model and testbench patches, its bench, coverage and mutants,
  and its equivalence to the changed RTL
- B0's base layers, closed by routing the changed nets with every other wire
  held and the routed pins shrunk to where a via fits inside them, and by
  mending the corner spacing faults that this routing leaves against held
  wires with short extensions of the changed nets' line ends (runs b0-26 and
  b0-27, runs/b0_eco.rst, section 10)
- B0's sign-off (``SIGNOFF PASS`` and ``--release``, runs b0-28 and b0-29),
  with the frozen check's exception list generated from the change's record
  of V0 and M1 (runs/b0_eco.rst, section 11)
- the layer comparison script and the spare-cell map

3 D1
====

D1 is the same function as B0 hardened again, as the cell ``iasi_scr_d1``,
for a second slot about twice as long as it is high, with its own outline,
pins, grid, clock trunk, shared tie cells and hand-off names. Table 3 gives
its targets and the figures measured.

Table 3. D1 targets and results.

==========================================  ======================  ========================================  ========================
Target                                      Required                Measured                                  Run, commit
==========================================  ======================  ========================================  ========================
die area                                    38,600 to 40,200 um2    39,363.7 um2 (280.368 x 140.400 um, core  d1-3, 5796d31
                                                                    aspect 2.03)
utilization including spares                47% to 49%              48.3%                                     d1-3, 5796d31
placed cells                                about 55,000            55,764, of which 16 tie cells on the 607  d1-3, 5796d31
                                                                    constant SRAM pins
setup at SS, hold at FF                     0 ps                    +7.2 ps, +0.8 ps                          d1-3, 5796d31
tap-to-tap skew of the trunk                15 ps                   9.8 ps SS, 5.4 ps FF (final parasitics)   d1-3, 5796d31
port registers from the mean clock arrival  41.7 ps (5%)            21.4 ps                                   d1-3, 5796d31
clock-pin slew at TT                        60 ps                   56.3 ps                                   d1-3, 5796d31
static IR drop                              2.0%                    1.48% VDD, 1.78% VSS                      d1-3, 5796d31
power on the bench workload                 none                    147.2 mW                                  d1-3, 5796d31
SLVT share, spares                          at most 35%; about 2%,  11.3%; 2.10%, 22.1 um                     d1-3, 5796d31
                                            25 um
scan chains shift, four-state reset run     pass                    17 chains pass, pass                      d1-3, 5796d31
hand-off names against A0's and B0's        distinct                distinct                                  d1-3, 5796d31
sign-off                                    ``SIGNOFF PASS``,       ``SIGNOFF PASS`` (d1-3); ``SIGNOFF        d1-3 and r19, 5796d31;
                                            ``--release``           PASS`` and ``--release`` passes (r19,     d1-8 (r23), 7376a97;
                                                                    setup +9.6 ps, hold +0.87 ps); ``SIGNOFF  d1-9 (r24), 9765766
                                                                    PASS`` in r20 to r22; ``SIGNOFF PASS``
                                                                    and ``--release`` passes in release run
                                                                    r23 (d1-8, +7.2 ps, +0.84 ps);
                                                                    ``SIGNOFF PASS`` in r24 (d1-9, the same
                                                                    figures)
==========================================  ======================  ========================================  ========================

Closed for D1:

- its section of the specification (section 19) and its rows of the review
  table
- the level-aware flow, in which D1 takes A0's stages with its own outline
  and macro rows, pin edges, shared tie cells, long-net drivers, eight-tap
  trunk and ECO hooks
- its sign-off (``SIGNOFF PASS``, run d1-3)
- its own checks (floorplan with its failing cases, trunk skew with its
  failing case, scan shift, reset run, hand-off names with their failing
  case)
- its hand-off views under the cell name ``iasi_scr_d1`` (``make views-d1``)
  and its section of the integration notes

4 C0
====

C0 is a full-layer stepping of A0's slot with B0's function, in which every
SRAM clock pin has a clock gate of its own, so that the block draws 66.6 mW
on the bench workload against its 110 mW budget, where A0 draws 146.6 mW. C0
keeps A0's outline, pins, grid and floorplan, and its hand-off views name
the cell ``iasi_scr``. Table 4 gives its targets and the figures measured.

Table 4. C0 targets and results.

======================================================  ======================  ========================================  ========================
Target                                                  Required                Measured                                  Run, commit
======================================================  ======================  ========================================  ========================
power on the bench workload, TT                         at most 110 mW          66.6 mW (SRAM clock pins 4.3 mW, against  c0-10 (r23), 7376a97
                                                                                A0's 83.9 mW)
power and IR drop in a SYN flood                        -- (budgeted by the     121.4 mW (173 mA a rail, above the 160    c0-10 (r23), 7376a97
                                                        parent)                 mA of the supply plan), IR drop 1.70%
die area, pins, abstract                                A0's                    39,858.0 um2; placed abstract equal to    c0-3, 6402c3d
                                                                                A0's (857 pins, 1,015 pin shapes, 13
                                                                                obstruction layers)
setup at SS, hold at FF                                 0 ps                    +11.3 ps, +7.3 ps (c0-3: +9.9 ps, +0.05   c0-10 (r23), 7376a97
                                                                                ps)
tap-to-tap skew of the trunk                            15 ps                   12.3 ps SS, 9.2 ps FF (final parasitics)  c0-10 (r23), 7376a97
SRAM clock arrival against A0's                         ahead of the registers  4.2 to 22.6 ps earlier than A0's at SS,   c0-10 (r23), 7376a97
                                                                                0.2 to 13.8 ps at FF, every gate on A0's
                                                                                tap
SRAM gate enables, clock-gating checks                  0 ps                    +100.1 ps setup at SS, +144.4 ps hold at  c0-3, 6402c3d
                                                                                FF, worst
port registers from the mean clock arrival              41.7 ps (5%)            18.4 ps in mode ``func`` (35.0 ps in      c0-10 (r23), 7376a97
                                                                                mode ``shift``, whose window is 500 ps)
clock-pin slew at TT                                    60 ps                   55.7 ps                                   c0-10 (r23), 7376a97
static IR drop, bench workload                          2.0%                    0.59%                                     c0-10 (r23), 7376a97
placed cells                                            about 55,000            54,604, of which 16 tie cells on the 607  c0-10 (r23), 7376a97
                                                                                constant SRAM pins
utilization, SLVT share, spares                         48%; at most 35%;       48.1%; 11.6%; 2.07%, 23.5 um              c0-10 (r23), 7376a97
                                                        about 2%, 25 um
RTL in lockstep with B0's                               every output equal in   12 bench runs equal; the failing case     c0-10 (r23), 7376a97
                                                        every cycle             fails
bench, coverage, mutants, equivalence, gate-level runs  pass                    pass (B0's testbench unchanged)           c0-3, 6402c3d
scan chains shift, four-state reset run                 pass                    17 chains, 13,055 flops pass; pass        c0-10 (r23), 7376a97
drop-in views and hand-off names against D1's           A0's abstract;          ``DROP-IN PASS`` on the hand-off LEF;     c0-10 (r23), 7376a97
                                                        distinct                distinct
sign-off                                                ``SIGNOFF PASS``,       ``SIGNOFF PASS`` with ``--record``, and   c0-3, r20 to r24
                                                        ``--release``           ``--release`` passes (c0-3); ``SIGNOFF
                                                                                FAIL`` in r20 on one hold path, -0.75 ps
                                                                                at FF, and in r21 on a buffer name;
                                                                                ``SIGNOFF PASS`` and ``--release``
                                                                                passes in r22 (c0-9, setup +11.3 ps,
                                                                                hold +7.3 ps) and in release run r23
                                                                                (c0-10, the same figures); ``SIGNOFF
                                                                                PASS`` in r24 (c0-11, the same figures)
======================================================  ======================  ========================================  ========================

Closed for C0:

- its section of the specification (section 20) and its rows of the review
  table
- its sources, B0's with c0/c0_rtl.patch (26 SRAM clock gates in the five
  SRAM wrappers, the gate's own wrapper around ``ICGx8DC`` with its
  simulation model, and ``scan_en`` brought into the meter unit)
- its flow level (``FLOW_LEVEL=c0``), with A0's floorplan, grid, spares and
  trunk, every pin at A0's place, D1's shared ties and long-net drivers, the
  gates hung on their taps after the register trees and kept out of their
  balance, the tap buffers sized to their loads, and a second ECO round on
  the first round's parasitics, each round ending with a hold check that
  reads the routed parasitics again, since the repair can leave a net on
  estimated ones (runs/c0_closure.rst, section 4)
- its sign-off (``SIGNOFF PASS`` with ``--record``, run c0-3, and ``SIGNOFF
  PASS`` with ``--release`` in release run r23, release 1.4)
- its own checks (lockstep run against B0's RTL, drop-in abstract against
  A0's, floorplan targets, trunk skew, SRAM clock arrivals against A0's and
  the SRAM gate power table, each with its failing case, and scan shift and
  the four-state reset run)
- the power and IR drop of a SYN flood
- its hand-off views under the cell name ``iasi_scr`` (``make views-c0``)
  and its section of the integration notes

The clock tree stage now repeats exactly (runs/c0_closure.rst, section 5):
``optimize_mirroring`` took nets of equal length in memory-address order,
and a pass in a fixed order replaces it, which on A0's placed database gives
release 1.2's tree-stage database bit for bit.

5 E0
====

E0 is the speed grade, C0 closed again at 1.3 GHz (769.2 ps) in A0's slot.
It has C0's function, SRAM clock gates, outline, pins, grid, supply pins and
floorplan and A0's macro positions, with one RTL patch that takes
``inst_ready`` off the install queue's three clock-gate enables, and its
hand-off views name the cell ``iasi_scr``. Its locked limits
(signoff/iasi_scr_e0.limits.toml) are C0's with ``clk`` at 769.2 ps and the
external port budgets scaled to the same share of the cycle: 305 ps for the
header and result ports and 388 ps for the install and completion ports. The
ring clock, scan shift, uncertainties, corners, OCV, the IR limit and the
110 mW power goal are C0's. Table 5 gives its targets and the figures of run
e0-6, E0's part of release run r25.

Table 5. E0 targets and results.

======================================================  ======================  ========================================  ========================
Target                                                  Required                Measured                                  Run, commit
======================================================  ======================  ========================================  ========================
power on the bench workload, TT                         at most 110 mW          67.35 mW (SRAM clock pins 4.37 mW,        e0-6 (r25), 4b9d735
                                                                                against C0's 4.30 mW)
power and IR drop in a SYN flood                        -- (budgeted by the     127.5 mW (182 mA a rail, above the        e0-6 (r25), 4b9d735
                                                        parent)                 160 mA of the supply plan), IR drop
                                                                                1.81%; sign-off's power and ir checks
                                                                                pass
die area                                                A0's                    39,858.0 um2                              e0-6 (r25), 4b9d735
setup at SS, hold at FF                                 0 ps                    +8.1 ps, +8.0 ps in mode ``func``         e0-6 (r25), 4b9d735
                                                                                (+224.2 ps, +8.0 ps in mode ``shift``)
setup at SS by path family, with the clock-gating       0 ps                    no endpoint below zero, worst the         e0-4 and c0-11 (r24),
checks                                                                          window-end adds (+7.9 ps) and every gate  9765766
                                                                                enable family at +62.4 ps or more (C0's
                                                                                final database at 769.2 ps: 151
                                                                                endpoints below zero, -52.8 ps)
tap-to-tap skew of the trunk                            15 ps                   14.3 ps SS, 9.8 ps FF (final parasitics)  e0-6 (r25), 4b9d735
port registers from the mean clock arrival              38.5 ps (5%)            26.5 ps in mode ``func`` (26.5 ps in      e0-6 (r25), 4b9d735
                                                                                mode ``shift``, whose window is 500 ps)
clock-pin slew at TT                                    60 ps                   47.4 ps (60.5 ps in run e0-4, before the  e0-6 (r25), 4b9d735
                                                                                clock buffer of the ECO rounds)
static IR drop, bench workload                          2.0%                    0.65% (4.53 mV)                           e0-6 (r25), 4b9d735
placed cells                                            about 55,000            54,712, of which 16 tie cells on the 607  e0-6 (r25), 4b9d735
                                                                                constant SRAM pins
utilization, SLVT share, spares                         47% to 49%; at most     48.2%; 14.06% (7,690 cells); 2.06%, 23.5  e0-6 (r25), 4b9d735
                                                        35%; about 2%, 25 um    um
header rate, mean install interval, latency (769.2 ps)  100%, at most           100%, 2.385 cycles, 18 cycles             e0-6 (r25), 4b9d735
                                                        4 cycles, at most
                                                        25 cycles
line and branch coverage, mutants caught                90%; 26 of 30, 14 of    99.4% and 98.8%; 100% of all and of       e0-6 (r25), 4b9d735
                                                        20                      control
RTL in lockstep with C0's                               every output equal in   12 bench runs equal at 769.2 ps; the      e0-6 (r25), 4b9d735
                                                        every cycle             failing case fails
scan chains shift, four-state reset run                 pass                    17 chains, 13,055 flops pass; pass        e0-6 (r25), 4b9d735
DRC, LVS, router violations                             pass, 0                 pass, 0                                   e0-6 (r25), 4b9d735
sign-off                                                ``SIGNOFF PASS``,       ``SIGNOFF PASS`` (29 checks passed, the   e0-6 (r25), 4b9d735
                                                        ``--release``           record among them) and ``--release``
                                                                                passes
======================================================  ======================  ========================================  ========================

E0 is signed off in release run r25 (part e0-6). Its timing passes at
769.2 ps, where C0's own final database has 151 endpoints below zero. In run
r24 (part e0-4) its sign-off had failed on the clock-pin slew, 0.5 ps over
the limit on three register clock pins of one clock net
(``clknet_4_7__leaf_clk_tap_1``), whose ``BUFx12`` stands about 30 um
across and 30 to 42 um below its 16 ``u_intake`` register loads, and on its
missing row in runs/signoff.csv. E0's ECO rounds now give the register pins
of a clock net above 60 ps at SS one ``BUFx12`` at their centre
(flow/e0_eco_clock.tcl). Run e0-5 in the working build and run e0-6 of the
release run gave the same figures, and e0-5's ``--record`` run wrote E0's
row. runs/e0_closure.rst compares each path family with C0's at every stage,
and runs/e0_paths_e0-6.rst gives the worst setup and hold paths. The checks
against the other levels (drop-in abstract against A0's, SRAM clock
arrivals against C0's and hand-off names against D1's) pass in run r25
(runs/release.rst, section 4).

Closed for E0:

- its section of the specification (section 21) and its rows of the review
  table
- its sources, C0's with e0/e0_rtl.patch, which takes ``inst_ready`` off the
  install queue's three clock-gate enables while every port keeps C0's cycle
  behaviour
- its flow level (``FLOW_LEVEL=e0``), C0's stages with E0's constraints in
  every stage, whose tree stage puts the 300 registers of the meter loop on
  a clock root of their own beside tap 2 and hangs each register clock gate
  again beside the root buffer of its tree
- setup and hold at 769.2 ps in both modes, every clock-gate enable, the
  port registers and the clock-pin slew (runs e0-4 and e0-6)
- sign-off, ``SIGNOFF PASS`` with ``--record`` (run e0-5) and in release
  1.5 with ``--release`` (run e0-6)
- its bench figures, coverage and mutants at 769.2 ps with the testbench
  unchanged, DRC, LVS and routing (runs e0-4 and e0-6)
- the lockstep run against C0 with its failing case, scan shift, the
  four-state reset run, the floorplan targets, trunk skew with its failing
  case, and the power and IR drop of a SYN flood (runs e0-4 and e0-6)

6 Open items
============

The open items follow. The placed-cell target also stands in signoff/pending
with its figure.

- A0 has 55,328 placed cells against about 50,000 (runs r13 to r24). They
  are what the function, scan, the clock trees and hold repair need
  (Iasi-SCR block specification, section 17.1), so nothing is padded or cut.
  Of them, 621 are tie cells, one for each constant input, 607 of them on
  SRAM inputs (run r17's final database). Sharing ties among the pins of one
  SRAM would change A0's placement and needs a closure run of its own.
- A0's trunk has 15.4 ps of tap-to-tap skew at SS on the final parasitics,
  against the specification's 15 ps (run r15). Sign-off's port-register skew
  passes with 18.3 ps against 41.7 ps. A0's database is frozen. The cause,
  the load of the SRAM clock buffers on taps 3 and 6 and a detour of the
  trunk's second level, is fixed in C0 (11.8 ps at SS, run c0-3).
- B0's exception list lets the frozen check pass every change of a listed
  net's wiring on V0 and M1. That no such change alters the masks rests on
  the generator, which lists a net only when each of its differences is an
  allowed kind, and on the layer comparison of the GDS (``make
  compare-layers``), which fails on an M1 shape added to a listed net
  (``make compare-layers-bad``). The generator reads the databases, not the
  GDS.
- The placement stage of every level ends with ``optimize_mirroring``, the
  command that made the tree stage differ between runs (runs/c0_closure.rst,
  section 5). Placed twice a level from run r23's database (runs rep-15 to
  rep-20), every level gave r23's placed database bit for bit, as the fresh
  clones of runs r20 to r22 had agreed with each other. This shows no
  difference but proves no repeat, since the command's order of equal nets
  is not fixed by the script. The stage is kept as it is because A0's and
  B0's released databases come from it.
- C0's shift-mode port registers lie 35.0 ps from the mean clock arrival in
  runs r23 and r24, and 34.8 ps in c0-3, against 500 ps in that mode. The
  functional figure is 18.4 ps against 41.7 ps (A0's 18.3 ps). C0's tree
  stage adds 2,892 hold buffers against A0's 2,566 (runs c0-3 and r13). Both
  come from the key-commit clock gate, which placement hung on tap 3's gate
  feed and the tree builder then moved 79 um west of it, so the commit
  registers and the SipHash stage-4 registers sharing that feed are clocked
  late (runs/c0_closure.rst, section 8). Hanging each register gate again on
  the feed beside its root buffer would remove both. The cause was found by
  query on run c0-3's databases. C0 keeps it as released, and E0's tree
  stage takes the fix: in run e0-1 it hung 14 of the 90 register gates
  again, the key-commit gate among them, and the stage added 2,206 hold
  buffers (2,170 in runs e0-2 and e0-4). E0's port registers lie 26.5 ps
  from the mean arrival in both modes (run e0-4). The tree stage's cell report now
  counts hold buffers inside modules too, and its split by end pin adds up
  to these totals.
- C0 draws 121.4 mW in a SYN flood (run c0-3, ``make c0-flood``, and again
  in c0-10), 173 mA a rail. This is above the 160 mA that the parent's
  supply plan gives the block and above the plan's estimate of about 110 mW,
  because the logic outside the SRAMs draws 39 mW there. The power goal on
  the bench workload passes (66.6 mW), and the integration notes give both
  currents for the parent's budget. E0 draws 127.5 mW in the same flood at
  769.2 ps, 182 mA a rail, with a static drop of 1.81% against 2.0% (runs
  e0-4 and e0-6).
- When the ECO rounds of two levels and a sign-off run met in ``make
  signoff``, the make needed more than a 48 GB machine has, and the kernel's
  out-of-memory handler ended an ECO round (D1's in runs r20 and r23, C0's
  in r22). The stage was run again from its saved inputs. Since release 1.4,
  the ECO rounds of D1, C0 and E0 take one lock (``flock build/eco.lock``)
  and run one at a time. The detailed routes are not under the lock. In run
  r24 those of A0, D1, C0 and E0 at once left 3.0 GB of the 48 GB free, and
  in release run r25 0.7 GB as read every 30 seconds, with no swap in use
  (runs/release.rst, section 1). Both runs had a 24 GB swap file. In r24,
  with work outside the make beside it, the swap filled and the
  out-of-memory handler ended the ``--release`` runs of C0 and E0, but no
  process of the make (runs/run_r24.rst, section 1). Nothing in the make
  bounds the detailed routes.
- E0's first ECO round ends with router violations (250 in run e0-4, 245
  in runs e0-5 and e0-6) after its detailed routing has stopped twice on
  pins without access points (DRT-1231), and only the second round's
  detailed routing, which starts from every marker in the block, clears
  them. The ECO script checks that every net is routed, not that the router
  ended clean, so a level whose last ECO round left violations would reach
  sign-off with them, where the routing and DRC checks would fail it
  (runs/e0_closure.rst, section 5.1).

7 Releases
==========

Release 1.5 is commit fbcb0af, which adds runs/release.rst, the record of
run r25, and it is the latest release. It carries A0, B0, D1, C0 and E0, which
are all signed off. Run r25 is ``make signoff`` at eight threads on a fresh
clone of commit 4b9d735 in an empty build folder, with an empty home folder
and a copy of the locked limits beside the clone, and took 4 hours 17
minutes. It gave ``SIGNOFF PASS`` for ``iasi_scr``, ``iasi_scr_b0``,
``iasi_scr_d1``, ``iasi_scr_c0`` and ``iasi_scr_e0``, each run judging the
lock, and ``signoff run --release`` passes on each level's final database
of that run. No step was ended or run again. The make ended with an error
only on A0's placed-cell target, the project's own check, which stands in
signoff/pending. A0's and B0's final databases are release 1.2's files and
D1's and C0's release 1.4's (``make levels-unchanged``), and E0's figures
equal those of run e0-5. runs/release_1.5_digests.txt holds the digests of
E0's final database and layout. Between commit 4b9d735 and the release
only documents, run records, the digests file and the layout picture
changed.

Release 1.4 is commit 95eef10, which adds runs/release_1.4.rst, the record of
run r23. It carries A0, B0, D1 and C0, which are all signed off. Run r23 is
``make signoff`` at eight threads on a fresh clone of commit 7376a97 in an
empty build folder, and took 157 minutes. It gave ``SIGNOFF PASS`` for
``iasi_scr``, ``iasi_scr_b0``, ``iasi_scr_d1`` and ``iasi_scr_c0``, and
``signoff run --release`` passes on each level's final database of that run.
Between commit 7376a97 and the release only documents, run records and the
layout picture changed.

D1's ECO round was ended in that run by the kernel's out-of-memory handler,
while two ECO rounds and a sign-off run shared the machine, and was run
again in the same clone with ``make signoff-d1-all``. D1's final database
therefore comes from the resumed part of the run, and its figures equal
those of every earlier D1 run. A0's and B0's final databases are release
1.2's files (``make levels-unchanged``). C0's figures in the release run are
setup +11.3 ps at SS, hold +7.3 ps at FF, 66.6 mW on the bench workload, IR
drop 0.59% and 54,604 placed cells, and its own checks pass
(runs/release_1.4.rst, runs/c0_closure.rst). The project's own floorplan check
fails on A0's placed-cell target, which stands in signoff/pending.

After the release, main adds the lock that runs the ECO rounds one at a
time, the tree-stage report's count of hold buffers inside modules, and E0.
Neither of the first two changes a stage's database (the report follows the
stage's write, runs rep-13 and rep-14).

Run r24 (runs/run_r24.rst) is ``make signoff`` on a fresh clone of commit
9765766 in an empty build folder, with an empty home folder, toward release
1.5, and the first full run with the lock. It gave ``SIGNOFF PASS`` for
``iasi_scr``, ``iasi_scr_b0``, ``iasi_scr_d1`` and ``iasi_scr_c0`` again,
with C0's figures equal to release 1.4's, and ``signoff run --release``
passes on A0's, B0's, D1's and C0's final databases of that run. E0's
``--release`` run was ended by the out-of-memory handler and not started
again, since its sign-off had failed. No copy of the locked limits
stood beside the clone, so the lock check did not apply in the make's
sign-off runs, and the ``--release`` runs judged it. E0's sign-off failed on
the clock-pin slew and on its missing record row (section 5), so it made
no release.

Release 1.3 (commit c68e426, run r19, runs/release_1.3.rst) carried A0, B0
and D1, and release 1.2 (commit 3654f72, run r18, runs/release_1.2.rst) A0
and B0. Runs r20 to r22 (runs/run_r20.rst, runs/run_r22.rst) were
fresh-clone runs toward release 1.4 that did not pass all four levels in one
run.

Each level's hand-off views are listed in the Iasi-SCR integration notes,
section 9, with what the parent does with each.

8 Commands
==========

The project needs the ``signoff`` command installed on the machine, with
OpenROAD, OpenROAD-flow-scripts (in ``$FLOW_HOME``), Yosys, Verilator,
Icarus Verilog, KLayout (with ``$PYTHON_EXE``) and Python 3 with pytest. The
make targets follow.

``make ci``
   The test command. A0: model check, four-state reset run, ``signoff``
   function checks (bench, coverage, mutants), the flow to detailed
   placement with its constraint, early sign-off, floorplan and feed-point
   checks. B0: synthesis, its bench, the failing cases of its gate count and
   exception-list generator. D1, beside A0: the flow to detailed placement
   from B0's netlist, its feed-point check, ``signoff run --early`` and the
   floorplan check with its two failing cases. C0, beside A0 and D1: its
   sources and synthesis, the flow to detailed placement, its feed-point
   check, ``signoff run --early``, the floorplan check with its two failing
   cases, the lockstep run against B0 on two bench runs with its failing
   case, and its placed abstract against A0's with the drop-in check's
   failing cases. E0, beside them: the lockstep run of C0's and E0's RTL on
   two bench runs with its failing case. E0's flow runs only in ``make
   signoff``.

``make place``, ``make cts``, ``make route_global``, ``make route``, ``make eco``, ``make final``, ``make views``
   The flow to a stage, restarting from the first stage whose inputs
   changed.

``make signoff``
   Every stage to GDS and the views, ``signoff run`` in full, the project's
   own checks of the final database (scan shift, four-state reset run,
   utilization, SLVT share, spares, placed cells, floorplan targets), then
   B0: its synthesis, ECO, views, ``signoff run``, scan shift, the layer
   comparison with A0 and its failing cases, and the exception list
   generated again against the committed one. D1 (``make signoff-d1-all``),
   C0 (``make signoff-c0-all``) and E0 (``make signoff-e0-all``) run beside
   them, and their ECO rounds take one lock and run one at a time. C0's and
   E0's checks against the other levels, each level's final database and
   layout against the release that last built it, and the hand-off names of
   the levels follow last.

``make b0-sources``, ``make b0``, ``make signoff-b0``
   B0's patched sources, its ECO on A0's final database, and its sign-off.

``make d1-place``, ``make d1-cts``, ``make d1-route_global``, ``make d1-route``, ``make d1-final``, ``make views-d1``
   D1 in build/d1 from B0's netlist, at its pinned six threads, to a stage
   and to its views.

``make c0-sources``, ``make c0-place``, ``make c0-cts``, ``make c0-route``, ``make c0-eco``, ``make c0-final``, ``make views-c0``
   C0 in build/c0 from B0's sources with c0/c0_rtl.patch, at its pinned six
   threads, to a stage and to its views.

``make signoff-c0-all``, ``make c0-against-a0``
   C0's final database, views, feed-point check, ``signoff run``, the
   SYN-flood power and IR run (``make c0-flood``), the SRAM gate power
   table, the lockstep run against B0, scan shift, reset run, floorplan
   check and trunk skew, each with its failing case. ``make c0-against-a0``
   then compares the drop-in abstract and SRAM clock arrivals with A0's.

``make c0-lockstep``, ``make c0-lockstep-short``, ``make c0-lockstep-bad``
   B0's and C0's RTL in lockstep on every bench run (or on two), and the
   failing case with a read gate on the write enable.

``make check-floorplan-c0``, ``make check-floorplan-c0-bad``, ``make check-floorplan-c0-ties-bad``, ``make c0-trunk-skew``, ``make c0-trunk-skew-bad``, ``make c0-dropin``, ``make c0-dropin-placed``, ``make c0-dropin-bad``, ``make c0-macro-clocks``, ``make c0-gate-power``
   C0's own checks one by one (``C0_ODB``, ``C0_FINAL=1`` on the final
   database).

``make c0-pin-places RUN=...``, ``make c0-spare-map RUN=...``, ``make c0-image``
   A0's pin places for C0's pin script, generated from A0's final database,
   and C0's spare tables and layout picture.

``make e0-sources``, ``make e0-place``, ``make e0-cts``, ``make e0-route``, ``make e0-eco``, ``make e0-final``, ``make views-e0``
   E0 in build/e0 from C0's sources with e0/e0_rtl.patch, with E0's
   constraints in every stage, at its pinned six threads, to a stage and to
   its views.

``make signoff-e0-all``, ``make e0-against-a0``
   E0's final database, views, feed-point check, ``signoff run``, the
   SYN-flood power and IR run (``make e0-flood``), the SRAM gate power
   table, the lockstep run against C0, scan shift, reset run, floorplan
   check and trunk skew, each with its failing case. ``make e0-against-a0``
   then compares the drop-in abstract with A0's and the SRAM clock arrivals
   with C0's, and reads E0's hand-off views with D1's.

``make e0-flood``, ``make e0-flood-window``, ``make e0-gate-power``
   Sign-off's power and ir checks on the SYN-flood window of
   signoff/iasi_scr_e0_flood.toml, that window found again from the bench's
   ring run at E0's period, and each SRAM clock pin's enable share and power
   in both windows.

``make e0-lockstep``, ``make e0-lockstep-short``, ``make e0-lockstep-bad``
   C0's and E0's RTL in lockstep at E0's period on every bench run (or on
   two), and the failing case with E0's context read gate on the write
   enable.

``make e0-families``, ``make e0-families-bad``
   Setup at SS by path family, with the clock-gating checks, on the placed,
   tree-stage and global-route databases side by side (C0's own by default,
   another build's with ``E0_RECORD_DIR``), and the failing cases of a
   missing database and a family pattern that matches nothing.

``make check-floorplan-e0``, ``make check-floorplan-e0-final``, ``make check-floorplan-e0-bad``, ``make check-floorplan-e0-ties-bad``, ``make e0-trunk-skew``, ``make e0-trunk-skew-bad``, ``make e0-dropin``, ``make e0-dropin-placed``, ``make e0-dropin-bad``, ``make e0-macro-clocks``, ``make e0-macro-clocks-bad``, ``make e0-scan-shift``, ``make e0-reset-xcheck``
   E0's own checks one by one (``E0_ODB``, ``E0_FINAL=1`` on the final
   database).

``make e0-spare-map RUN=...``, ``make e0-image``
   E0's spare tables and spare picture from its final database of run RUN,
   and its layout picture.

``make signoff-d1-all``
   D1's final database, views, feed-point check, ``signoff run``, scan
   shift, reset run, floorplan check and trunk skew with its failing case.

``make check-floorplan-d1``, ``make check-floorplan-d1-bad``, ``make check-floorplan-d1-ties-bad``, ``make d1-trunk-skew``, ``make d1-trunk-skew-bad``
   D1's floorplan targets on a database (``D1_ODB``, ``D1_FINAL=1`` on the
   final one), their failing cases, and the trunk skew at SS and FF.

``make handoff-names``, ``make handoff-names-bad``
   D1's LEF, Liberty, netlist and GDS views read with A0's, B0's and C0's,
   failing on a name in two levels.

``make levels-unchanged``, ``make levels-unchanged-bad``
   A0's and B0's final databases and layouts compared with release 1.2's,
   D1's and C0's with release 1.4's (runs/release_1.4_digests.txt) and E0's
   with release 1.5's (runs/release_1.5_digests.txt), and the failing cases of a moved cell, a changed digest and a missing
   database.

``make d1-power-sources``, ``make d1-pin-map RUN=...``, ``make d1-spare-map RUN=...``, ``make d1-image``
   D1's IR feed points, its tables of the integration notes and its layout
   picture.

``make scan-shift CHECKED_ODB=...``
   Scan shift simulation through every chain of a database.

``make power-sources``
   Regenerate the IR feed points from the grid stage.

``make model``
   Regenerate the bench cases from the reference model.

``make compare-layers``, ``make compare-layers-bad``
   Layer-by-layer XOR of A0's and B0's GDS, failing on any base layer that
   differs. The failing cases move one cell in a copy of A0's GDS and add
   one M1 shape to a net of B0's exception list in a copy of B0's.

``make b0-except-check``, ``make b0-except-record``, ``make b0-except-bad``
   B0's exception list of the frozen check generated from the change's
   record: compared with signoff/iasi_scr_b0.except.toml (fails on a
   difference or a net left off), copied over it, and the generator's
   failing cases on a small record.

``make spare-map RUN=...``, ``make pin-map RUN=...``
   Regenerate the spare-cell map and the pin tables of the integration notes
   from a final database.

``THREADS`` (default 8) pins the thread count of every tool of A0 and B0.
D1's, C0's and E0's stages run at six threads whatever ``THREADS`` is, so
that their runs repeat.
