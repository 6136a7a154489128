.. ----------------------------------------------------------------------
.. design_review.rst
.. Design review findings, fixes and coverage
.. ----------------------------------------------------------------------

======================
Iasi-SCR design review
======================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it,
and its fixes were reviewed again in the same way. Table 1 lists every fault
found, named by its failing case, with the fix as built in the Iasi-SCR block
specification (section in parentheses) and the test or check that covers it.
Rows 15 to 19 come from the second review and row 20 from B0's sign-off.
Rows 21 to 25 come from the review of the D1 derivative (specification,
section 19), and the last six rows from the review of the C0 stepping
(specification, section 20), each reviewed in the same way. The status
gives the latest run of each test or check, named in the runs table.

Table 1. Review findings.

.. list-table::
   :header-rows: 1
   :widths: 22 8 42 20 8

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Stale or duplicated completion frees a live entry and wraps the
       occupancy
     - high
     - A completion is accepted only for an entry that is valid, sent and has
       no accepted completion. Others are ignored and counted. After the
       enable, validated new flows are punted for ``ADMIT_GUARD`` cycles
       (4,095 at reset), more than the flow table's longest completion
       latency of 2,000 cycles (5, 8.5).
     - test=filter, test=core_reset
     - passes in the bench
   * - Meter refuses every SYN after a reset or a long idle
     - high
     - Each state word has a valid flag, which the sweep clears. A TAT more
       than the tolerance plus the interval ahead of t is stale, so the SYN
       conforms and TAT restarts from t (7.1).
     - test=meter
     - passes in the bench
   * - Synchronous reset never reaches flops behind clock gates
     - high
     - The internal reset is ORed into the enable of every clock gate that
       covers a reset flop (12.3).
     - test=core_reset, four-state reset simulation
     - passes in the bench and in the four-state reset run
   * - Meter sweep races the first SYNs after a reset
     - medium
     - The internal core reset is held until the 128-cycle sweep ends, so no
       header is accepted before it (7.4, 12.2).
     - test=core_reset
     - passes in the bench
   * - Ring writes starve under a SYN flood to one macro
     - medium
     - Key commits write only the idle epoch and take the port at once, and a
       displaced ACK gets ``ACK_NOT_COOKIE``. Rate writes take the port within
       16 cycles, and the displaced SYN is refused and counted. The rates stay
       in single-port macros because the requirements fix them as two 256x32
       macros (7.3, 11.3).
     - test=ring
     - passes in the bench
   * - Ring reset in mid-frame turns a data word into a command
     - medium
     - Frames are separated by an idle cycle. A node aligns on the first valid
       word after one, drops short runs, and after a ring reset forwards
       nothing until it has seen an idle cycle (10.2).
     - test=ring_reset
     - passes in the bench
   * - Completion frees an entry while segments of the flow are in flight
     - medium
     - An accepted completion frees its entry 40 cycles after it was sampled,
       the upstream depth of 24 cycles plus the 16 cycles to the filter
       decision (8.4).
     - test=filter
     - passes in the bench
   * - Cookie does not bind the client ISN, so a later segment installs a
       wrong one
     - medium
     - The low 24 bits of the ISN are the hash plus the SYN's sequence number,
       and the validator compares (ack - 1) - (seq - 1) with the hash (6.4,
       6.5).
     - test=filter
     - passes in the bench
   * - Filter match and insert do not fit one cycle
     - high
     - Match lines are formed in cycle 15 against the registered entries and
       the previous header's tuple. Cycle 16 masks, decides and inserts in
       about 300 ps (8.2, 13).
     - slack check (setup, slow corner), test=filter
     - passes at placement (+154.6 ps), run r02, and in the bench
   * - East end over-packed
     - high
     - The east section starts at x = 290 um and the filter grows west
       (Floorplan).
     - floorplan check (utilization by region)
     - passes at placement, run r02
   * - Port-register clock arrivals spread too far on a fishbone trunk
     - medium
     - Equal-depth binary trunk with eight taps and at most 15 ps from tap to
       tap (Clock structure).
     - clocks check
     - passes at the clock tree: 8.8 ps tap to tap, port registers within
       29.8 ps of the mean, run r04
   * - Cycle budget overstated
     - medium
     - The budget is 600 to 635 ps with LVT flops and clock tree. SLVT is kept
       for the meter loop and the filter decision (Budgets).
     - slack check, SLVT share script
     - passes at the clock tree (+11.9 ps, 11.2% SLVT), run r04; fails at
       global route (-94.7 ps in the meter loop), run r05
   * - Spare grid misses 25 um beside the key macros
     - low
     - Spare clusters on a grid of at most 30 um pitch (Floorplan).
     - spare coverage script
     - passes at placement: 22.7 um at most, run r02
   * - Context ring too narrow for the rest of the header
     - low
     - The context carries the 14-bit slot instead of the timestamp, and no
       original checksum because the result gives a delta (6.4, 14).
     - test=workload
     - passes in the bench
   * - Reused filter entry reports a false duplicate
     - high
     - For the entry that the previous header just wrote, the match line
       against the registered tuple is cleared, and only the previous-tuple
       compare, qualified by that insert, counts (8.2).
     - test=filter
     - passes in the bench
   * - Asynchronous reset assertion reaches synchronous logic untimed
     - medium
     - Two plain flops follow each reset synchronizer, so both the assertion
       and the release are synchronous and timed (12.2).
     - crossings check (reset scheme), slack check (setup of the reset nets),
       test=core_reset
     - passes in the bench; crossings passes on the placed database
   * - Cookie validates again 32 slots later
     - high
     - The hash covers the 14-bit slot, rebuilt from the ACK's timestamp and
       the cookie's five slot bits. Keys are changed at least once every 2^14
       slots (6.1, 6.3).
     - test=epoch
     - passes in the bench
   * - Key write after an epoch switch destroys cookies still valid
     - medium
     - Key writes return busy until two slot boundaries have passed after the
       switch (6.5).
     - test=ring
     - passes in the bench
   * - Duplicate completion during the guard delay frees another flow's entry
     - high
     - Each entry has a free-pending flag, and a completion for an entry with
       the flag set is ignored and counted (8.1, 8.4).
     - test=filter
     - passes in the bench
   * - B0's frozen M1 item kept open as a ``tool:`` row, although the
       sign-off command takes an exception list for it
     - medium
     - The frozen check's exception list is generated from B0's record of V0
       and M1: a net is listed only when each of its differences is a new
       VIA12 inside a pin of the net, a removed VIA12 inside its pin, or a
       removed VIA12 whose enclosure is drawn again with the same box. The
       layer comparison of the GDS measures the masks (integration notes,
       8.2).
     - frozen check (layer/M1 with the list), make b0-except-check,
       make b0-except-bad, make compare-layers-bad
     - passes: B0 SIGNOFF PASS with 99 nets listed, runs b0-28 and b0-29
       (r18), and under --release in r18
   * - D1 and A0 or B0 hand off views of one cell name, so a parent holding
       B0 in the channel and D1 in the slot reads two LEF macros, Liberty
       cells, GDS structures and netlist modules named ``iasi_scr``, and one
       silently replaces the other
     - high
     - Every D1 hand-off view names the cell ``iasi_scr_d1``, and the one
       module of its flat netlist view is renamed to match. The RTL and
       sign-off top stays ``iasi_scr`` (19).
     - make handoff-names (D1's LEF, Liberty, netlist and GDS views read
       with A0's and with B0's), make handoff-names-bad (A0's views beside a
       copy of themselves)
     - passes: names distinct against A0's and against B0's views, run d1-3;
       the failing case fails
   * - D1's cell estimate rested on the planned 0.187 um2 a cell, which reads
       A0's 9,423 um2 as about 50,400 cells, so 55,000 cells looked like
       about 10,300 um2, 50.3% utilization and a die above the 40,200 um2
       goal
     - medium
     - None to the outline. The estimate is derived from A0's measured
       count, 55,328 (run r18) less about 590 shared ties plus at most 60
       gates of the two changes, about 54,800 cells at A0's measured
       0.17 um2 a cell, which is the cell area that the outline assumes
       (19.1, 19.9).
     - make check-floorplan-d1-final (placed cells, utilization)
     - passes: 55,764 placed cells and 48.3% on D1's final database, run d1-3
   * - Two D1 clock taps, (36.7, 104.2) and (105.7, 104.2) um, fall inside
       key macros, the trunk is not half as long as A0's, and the vertical
       level was planned on M6, which is horizontal
     - medium
     - A node that falls in a macro moves to the nearest legal site and the
       branches of its level stay matched. The vertical level runs on a
       vertical layer between the supply straps. The skew margin is derived
       from the 137.5 um below the first split, a quarter shorter than A0's
       planned 183.75 um (19.6).
     - make check-floorplan-d1-final, make d1-trunk-skew (SS and FF on D1's
       final parasitics), make d1-trunk-skew-bad
     - passes: eight taps clear of the macros, 9.8 ps at SS and 5.4 ps at FF,
       run d1-3; the failing case fails
   * - The block's share of the static drop had two values, 3% and 2.0%.
       With a 3% block limit a D1 drop of 18 mV passes, and the parent's
       7 mV brings the total to 25 mV against the 21 mV allowed
     - medium
     - The block takes 2.0% (14 mV) and the parent 1.0% (7 mV), stated
       once. Every level's locked limit is 2.0% (15.5, 19.5).
     - ``signoff run`` of every level against the 2.0% limit in the release
       run
     - passes for D1: 1.48% on VDD and 1.78% on VSS against 2.0%, run d1-3.
       A0 measured 1.69% and 1.67% in run r18 under the earlier 3% limit,
       and B0 keeps A0's grid and placement; both are judged against 2.0% in
       the release run
   * - The plan still placed A0's key macros rotated, so a D1 floorplan check
       copied from A0's settings would expect the header pins on the north
       edge and rotated keys and fail D1's floorplan
     - low
     - A0's keys are upright (15.1). D1's floorplan check takes its pin edges
       and ranges from Table 27 and its macro rows and orientations from
       Table 28 (19.2, 19.3).
     - make check-floorplan-d1-final, and make check-floorplan-d1-bad (ring
       pins on the north edge, a key macro mirrored)
     - passes: run d1-3; both failing cases fail
   * - A macro clock pin is 25 fF, and the register gates' ``ICGx1`` drives
       it with 187 ps of slew at TT against the 60 ps limit and 144 ps of
       delay at SS, where A0's ``BUFx12`` took about 45 ps, so every SRAM
       clock loses most of its lead over the register trees. Repair cannot
       resize the gate, because every clock gate cell is dont-use
     - high
     - Each SRAM clock pin has its own gate wrapper, ``scr_macro_gate``,
       around ``ICGx8DC``, which gives 27 ps of slew at TT and 36 ps of delay
       at SS into 25 fF (20.2).
     - sign-off's clock slew check at TT on C0's final database, and the
       SRAM clock arrivals against A0's at SS and FF in C0's run records
     - passes: run c0-3, clock slew at TT 56.2 ps on the worst clock pin and
       every SRAM clock 4.6 to 23.0 ps earlier than A0's at SS
   * - A0's clock scripts hang every clock gate on a gate feed and delay
       every gated tree to the late register arrival, so an SRAM gate
       treated so would clock its macro with the registers that launch its
       inputs and leave the hold of about 1,370 SRAM inputs to hold buffers
       at FF
     - high
     - A gate that drives only an SRAM clock pin hangs on the tap that fed
       A0's SRAM clock buffer, beside its pin, and its net is left out of
       the register trees and their balance (20.3).
     - the SRAM clock arrivals against A0's, pin by pin at SS and FF, and
       the hold buffers of C0's tree stage against A0's, in C0's run records
     - passes: run c0-3, every gate on the tap of A0's buffer and no hold
       buffer on an SRAM input (2,892 tree-stage hold buffers, A0 2,566)
   * - With gated SRAM clocks the power follows the traffic. The bench
       workload, 12.9% of it hashed, gives about 67 mW and passes the
       110 mW goal, while a SYN in every cycle draws about 110 mW, the
       whole 160 mA a rail, which no check measures
     - high
     - The goal stays on the bench workload. Sign-off's power and ir checks
       also run on the bench's SYN-flood window with only the power window
       changed, and the integration notes give both supply currents, so that
       the parent budgets the flood figure (20.5).
     - sign-off's power and ir checks on the flood window, and the
       integration notes' supply currents
     - passes: run c0-3, 66.6 mW on the bench workload; the flood window
       draws 121.4 mW (173 mA a rail, above the 160 mA of the supply plan)
       with 1.70% IR drop, given in the integration notes
   * - The meter unit has no ``scan_en``, so its two rate gates and eight
       meter-state gates would have undriven test enables and the structure
       check fails on undriven nets
     - low
     - ``scan_en`` is brought into the meter unit (20.2).
     - sign-off's structure check, and scan shift through every chain of
       C0's final database
     - passes: run c0-3 (structure check); scan shift through every chain of
       C0 in release run r20
   * - The argument that C0 keeps B0's function assumed that the macros
       behave alike with and without a clock edge. The kit's model of the
       key and rate macros, which sign-off uses, sets the read data unknown
       on an edge without ``ce``, so B0 and C0 differ inside the block after
       idle cycles
     - low
     - The specification lists every user of each macro's read data and
       shows that each takes it only in the cycle after an enabled read, or
       only with the SYN or hashed-header bit that comes with an enabled
       read, so that the ports agree (20.4).
     - ``make c0-lockstep`` and its failing case (a context-file wrapper
       whose read gate takes the write enable), and B0's bench on C0's RTL
       and netlists in sign-off
     - passes: ``make c0-lockstep``, 12 runs, and its failing case; bench and
       gate-level runs on C0's RTL and netlists in run c0-3
   * - B0 and C0 both define ``iasi_scr`` and the SRAM wrappers with
       different bodies, so one simulation cannot hold both for the lockstep
       run
     - low
     - C0's modules are renamed for the lockstep run, as D1's netlist
       modules are for its views, and a module defined twice stops the
       build (20.8).
     - ``make c0-lockstep`` and its failing case
     - passes: ``make c0-lockstep``; the failing case fails all 12 runs

2 E0 speed grade
================

The E0 speed grade (specification, section 21) was reviewed in the same way,
against the requirements, the plan and the built project. The review
recomputed the cycle budget, the scaled port budgets, the power and IR
estimates and the room left for utilization, and found them right. It found
no failing case in the locked bench at 769.2 ps, the ring crossing at the
new clock ratio, reset, scan shift or the SRAM gate enables. Table 2 lists
its three findings. The status gives the runs that cover each one, by run
name.

Table 2. E0 review findings.

.. list-table::
   :header-rows: 1
   :widths: 22 8 42 20 8

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - The path families were taken from placement with ideal clocks and
       missed the clock-gate enables, whose gate clocks lead the launching
       registers by 110 to 193 ps (r11). At 769.2 ps the filter entry-7
       enable from ``s16_match[23]`` (-2.6 ps in r11) comes to about
       -66.7 ps, ``sweep_busy`` to the counter gates (-39.1 ps at global
       route in r11) to about -103.2 ps, and the worst gate enable of r13
       (+56.0 ps) to about -8.1 ps
     - high
     - The families are taken after the tree with propagated clocks and
       clock-gating checks, and counted by family on C0's databases at
       769.2 ps after placement, after the tree and at global route. The
       filter entry gates and the counter gates behind the reset tree are
       families of their own, repaired with SLVT against the period less
       the 60 ps enable margin, or else given an enable computed a cycle
       earlier with its proof (21.2, 21.3).
     - run e0-0's record by family; the gate families on E0's final
       database and sign-off's setup check with its clock-gating items, in
       run e0-4
     - run e0-0: no gate enable below zero after placement or after the
       tree, 18 of 116 at global route (filter gates -9.2 ps, counter
       gates -30.4 ps). Run e0-1's tree stage: every gate enable meets
       setup but the two from ``inst_ready``. Run e0-4's final database:
       filter gates +62.4 ps, counter gates +106.4 ps, SRAM gates
       +99.5 ps, other gates +218.1 ps, and sign-off's setup check passes
       at +7.9 ps. E0's sign-off fails on clock-pin slew and its missing
       record row, which this finding does not concern
   * - ``inst_ready`` feeds ``output_load`` and from it the enables of
       ``u_skid_gate_0``, ``u_skid_gate_1`` and ``u_output_gate`` with no
       register. Its external delay falls by 32 ps while the gates'
       requirement falls by 64.1 ps, so the path loses 32.1 ps, and with
       five SLVT cells and a dont-use gate cell no physical answer is left
     - medium
     - A patch on C0's sources takes ``inst_ready`` off every gate enable.
       Every returning read is written to the skid entry at the write
       index, and the output register is gated by a waiting record and
       loaded through a data enable. The specification proves that every
       port keeps C0's cycle behaviour and that the latency stays 18
       cycles (21.8).
     - the proof; ``make e0-lockstep`` and its failing case; the family's
       slack in runs e0-0 to e0-4; sign-off's setup check on the ``inst_``
       port in mode ``func`` in run e0-4
     - run e0-0: +3.7 ps after the tree, -4.7 ps at global route. Run
       e0-1's tree stage without the patch: -5.5 ps to ``u_skid_gate_0``
       after repair. Run e0-4: +34.7 ps on the final database, now to the
       queue's data input, and sign-off's setup check passes in mode
       ``func``. ``make e0-lockstep`` in run r24: passes, 12 runs,
       and its failing case fails
   * - The plan gave the meter loop +11.3 ps in run c0-3, which read
       +9.8 ps (c0-10 read +11.3 ps), and expected one leaf group to
       recover the 56 ps between launch and capture. Pessimism removal
       already returns 20.0 ps of it, so about 36 ps is recovered and the
       loop stays near -18 ps until SLVT goes on its five RVT cells. The
       plan also blamed the key-commit gate for 35 ps of shift-mode
       port-register skew, where it cost about 16.5 ps
     - medium
     - The loop's figures are taken from the records, its gain is derived
       from the arrivals after pessimism removal, and SLVT on its cells and
       flops covers the rest (21.4). The commit gate's cost is given as
       16.5 ps (34.8 against A0's 18.3 ps), and E0 hangs each register
       gate again beside its root (21.7).
     - the loop's slack on C0's databases in run e0-0 and on E0's final
       database in run e0-4; shift-mode port-register skew in run e0-4's
       sign-off
     - run e0-0: launch and capture 56.6 ps apart after the tree, 23.7 ps
       returned by pessimism removal, loop -36.6 ps on C0's layout. Run
       e0-1's tree stage left the 112 loop registers named after
       ``g_decide`` on tap 2's tree, so it does not measure the fix. Run
       e0-2 clocked all 300 loop registers from the loop's root. Run e0-4:
       loop +23.8 ps on the final database (C0 +11.3 ps at 833.3 ps and
       -52.8 ps at 769.2 ps, run c0-11), shift-mode port-register skew
       26.5 ps (A0 18.3 ps, C0 35.0 ps). The loop's launch and capture
       arrivals on E0's databases were not measured
