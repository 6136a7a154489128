.. ----------------------------------------------------------------------
.. first_full_run.rst
.. Runs r10 and r11: the flow to GDS and the first full sign-off runs
.. ----------------------------------------------------------------------

==========================================
Runs r10 and r11: first full sign-off runs
==========================================

Run r10
=======

Run r10 started as ``make signoff THREADS=8`` on a fresh clone of commit
834de1f, in an empty build folder. The stages to detailed routing ran
once. The new ECO stage stopped twice and was fixed between attempts, and
the make was started again in the same clone each time, which redid only
the ECO stage and what follows it:

.. code-block:: text

   834de1f  ECO: wires of 0 nets destroyed
            Error: hdr_data[23] 2 pin not visited #guides = 7
            Error: checkConnectivity break, net hdr_data[23]
            Segmentation fault
   67d3bcc  Signal 11 received
            grt::GlobalRouter::addDirtyNet(odb::dbNet*)
            rsz::SizeUpMove::doMove(sta::Path const*, float)
   c1c4fad  ECO: 147 new, resized or moved cells; wires of 53586 nets destroyed
            [INFO DRT-0199]   Number of violations = 0.

The first attempt destroyed only the wires of the nets on changed cells,
found none to destroy, and the router met stale wires. The second left the
router's incremental mode closed during repair, and the first resize
crashed in its callback. The third keeps the incremental mode open during
repair, then destroys every signal wire and draws every guide again.

Table 1. Run r10 by stage.

=====================================  ============================
figure                                 r10
=====================================  ============================
core, die                              427.464 x 85.320, 431.784 x 89.640 um
tap to tap skew after the tree, SS     6.9 ps
port registers from the mean, SS       within 13.1 ps
global route, setup SS / TNS           -39.1 ps / -302.7 ps
global route, hold FF / TNS            -9.2 ps / -125.5 ps
global route overflow                  0
detailed route                         0 violations, 14 minutes
routed, setup SS / hold FF             -8.1 ps / -12.0 ps
after the ECO and its reroute          setup -0.0 ps, hold -12.0 ps
=====================================  ============================

The worst setup path at global route runs from the meter's
``sweep_busy``, which is part of the core's synchronous reset, through the
reset's buffer tree to the enables of the counters' clock gates, whose
clock arrives 118 ps before the launching register's.

The full ``signoff run`` of the c1c4fad database (``-j 8``, 17 minutes)
ended ``SIGNOFF FAIL``. Bench, coverage, mutants, design, size, sdc,
constrained, exceptions, goals and lock passed; gatesim, equiv, crossings,
placement, macros, grid, routing, antenna, power, drc, lvs, corners,
parasitics and clocks failed only because their pending rows named
nothing that failed. What failed:

.. code-block:: text

   fail unread_input: 207 unread inputs not listed under [[allow]] what = "unread_input": cmpl_data[6], ...
   fail drivers: 17 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
   fail slew/func/SS: 5 pins over; worst u_intake/s1_seq[13]$_DFF_P_/D 0.3728 ns (at most 0.32)
   fail setup/func/SS: -4.1e-05 ns (at least 0), u_filter/s16_match[23]$_DFF_P_/QN to u_filter/g_entry[7].u_tuple_gate/u_icg/ENA
   fail hold/func/FF: -0.011989 ns (at least 0), u_filter/g_entry[25].tuple[7]$_DFF_P_/QN to u_filter/g_entry[35].tuple[16]$_DFF_P_/SI; 65 of 27467 endpoints miss
   fail hold/shift/SS: -0.001139 ns (at least 0), scan_in[10] to u_regs/g_key_stage[1].stage[8]$_DFF_P_/SI
   fail drop/VDD: 7.5024 % (at most 3), 52.5 mV at u_context_ring/u_ram_context2/u_macro (335.448, 79.2)
   fail drop/VSS: 7.5593 % (at most 3), 52.9 mV at u_context_ring/u_ram_context2/u_macro (335.448, 78.432)
   fail random: 8 differences from the RTL in 64 random runs of 20000 cycles:
        u_install_queue.g_slice[2].u_ram_queue.u_macro/wdata_in[41] in cycle 0, ...
   error run: runs/signoff.csv has no row for iasi_scr: run once with --record, and commit it

Diagnosis and fixes:

- ``drivers``: synthesis ties each scan output low through a buffer. The
  stitching removed only a tie that drove the port directly, so 17 buffers
  stayed on nets named like the ports, and the written netlist gave each
  ``scan_out`` a second driver. The stitching now removes the buffer with
  the tie (commit 806db6e).
- ``unread_input``: the inputs are the header fields that the block does
  not use, two low bits of the MSS value below every class threshold, and
  the completion status. They are listed under ``[[allow]]`` with that
  reason (commit 806db6e).
- Slack and slew: the ECO repaired hold to +3 ps, but the full reroute
  moved the clock nets as well, and the hold miss came back at -12 ps on a
  hop whose clock leaves were 46 ps apart. The ECO now keeps the clock
  nets' wires, repairs slew with a 20 ps margin, setup to 10 ps and hold to
  8 ps (commit 3571d9c).
- IR drop: the worst point is in ``u_ram_context2``, a ``fakeregfile_32x46``
  6.1 um wide on the north edge. The core grid's M5 stripes stand 5.4 um
  apart, so one M5 stripe crosses the macro's eleven M4 supply pins (found
  in the routed database), and the macro grid adds only connections. Not
  fixed in this run; a macro grid with M5 stripes of its own at a finer
  pitch is the next step.
- ``rtl``: the eight differences lie on the write data of one install-queue
  SRAM in cycle 0. Not diagnosed yet.

Run r11
=======

Run r11 is ``make signoff THREADS=8`` on a fresh clone of commit 806db6e
in an empty build folder, with the fixes above. Its stages through
detailed routing ran once from that checkout. The ECO stage stopped once
on the router's connectivity check and was changed twice; the clone was
brought to each new commit, which changed only ``flow/eco.tcl`` and
documents, and the make was started again, which redid the ECO stage and
what follows:

.. code-block:: text

   3571d9c  keep the clock nets' wires:
            Error: checkConnectivity break, net u_filter/g_entry\[2\].u_tuple_gate/clk_delay_1065828
            [ERROR DRT-0206] checkConnectivity error.
   eac82b6  reroute also the clock nets with a changed cell:
            Error: checkConnectivity break, net clknet_leaf_40_clk_tap_6
            [ERROR DRT-0206] checkConnectivity error.
   f1f6112  reroute every signal net, clocks included:
            ECO: 815 new, resized or moved cells; wires of 53722 nets destroyed
            [INFO DRT-0199]   Number of violations = 0.

The whole make, from the last start, took 40.6 minutes, 16 of them in
``signoff run``.

Table 2. Run r11.

=====================================  ============================
figure                                 r11
=====================================  ============================
tap to tap skew after the tree, SS     6.9 ps
port registers from the mean, SS       within 13.1 ps
global route, setup SS / hold FF       -39.1 ps / -9.2 ps, overflow 0
detailed route                         0 violations, 13.6 minutes
routed, setup SS / hold FF             -7.0 ps / -12.5 ps
ECO repair                             25 buffers for slew, 2 resized,
                                       785 hold buffers
after the ECO's reroute (flow)         setup -2.6 ps, hold -4.8 ps
sign-off, setup SS / hold FF           -2.6 ps / -9.7 ps
cell area with spares, taps            9,422.8 um2, 169.8 um2
utilization, final                     49.5%
placed cells, SLVT                     54,560, 12.4%
power on the bench workload            146.6 mW
=====================================  ============================

``signoff run`` ended ``SIGNOFF FAIL``. Passed: lock, size, design, bench,
coverage, mutants, sdc, constrained, exceptions and goals. Failed only on
pending rows that named nothing that failed, so the checks themselves
passed: structure, crossings, equiv, grid, placement, lvs, power,
parasitics, corners, gatesim, macros, drc, routing and clocks. Failed:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_intake/s1_seq[13]$_DFF_P_/D 0.35 ns (at most 0.32)
   fail setup/func/SS: -0.002608 ns (at least 0), u_filter/s16_match[23]$_DFF_P_/QN to u_filter/g_entry[7].u_tuple_gate/u_icg/ENA
   fail hold/func/FF: -0.009695 ns (at least 0), hdr_data[227] to u_intake/s1_flags[7]$_DFF_P_/D; 22 of 27467 endpoints miss
   fail drop/VDD: 7.5021 % (at most 3), 52.5 mV at u_context_ring/u_ram_context2/u_macro (335.448, 79.2)
   fail drop/VSS: 7.5597 % (at most 3), 52.9 mV at u_context_ring/u_ram_context2/u_macro (335.448, 78.432)
   fail random: 8 differences from the RTL in 64 random runs of 20000 cycles: u_install_queue.g_slice[2].u_ram_queue.u_macro/wdata_in[41] in cycle 0, ...
   error run: runs/signoff.csv has no row for iasi_scr: run once with --record, and commit it

The project's own checks on the final database:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 13097 flops, 1598 edges at 10 ns
   RESET XCHECK PASS: 20 control outputs known in 1087 samples after reset
   FAIL utilization 49.5% is not the planned 48%
   Placed cells 54560, SLVT 6777 (12.4%)
   Spares: 49 clusters of 33 cells, 0 incomplete, 195.8 um2 (2.08% of the cell area)
   Spare coverage: farthest row point (327.0, 87.3) is 23.5 um from a set

The remaining setup and hold misses come from the ECO's full reroute, which
moves the wires that the repair was measured on. The outline that 48% gives
on the final area (die 436.752 x 91.260 um) is larger than the floorplan's,
since the tree, hold repair and ECO added more than the 5% allowed.
