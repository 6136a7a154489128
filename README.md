# Iasi-SCR

Iasi-SCR is a per-VIP SYN-cookie responder for one 800G ingress pipe of a load-balancing switch. It takes one parsed IPv4/TCP header every cycle at 1.2 GHz, answers SYNs to a VIP with a SipHash-1-3 cookie under a per-VIP token-bucket meter, validates returning ACKs, and queues an install record for each new flow. It is one flat ASAP7 block with 16 SRAM macros and about 55,000 placed cells, built from hand-written SystemVerilog through OpenROAD-flow-scripts synthesis and the project's own Tcl stages. A0 is the first stepping. B0 is a metal-only change of A0 built from its placed spare cells.

![routed layout of A0, run r13](runs/layout_r13.png)

A0 passes sign-off. Run r17 is `make signoff` on a fresh clone of commit 49aaeed in an empty build folder, and its `signoff run` ends `SIGNOFF PASS` for `iasi_scr` in modes `func` and `shift` at every corner, with the locked limits compared, and so does `signoff run --release` (runs/release.rst). Runs r13 to r16 made the same layout from earlier clones. The project's own floorplan check fails on one target, 55,328 placed cells against about 50,000. B0 is not signed off: every layer below V1, M1 included, is the same as A0's, and its timing, routing, DRC, LVS and equivalence pass (run b0-27), but sign-off's frozen check counts each new via on a cell's M1 pin as a change of M1 even where the mask is A0's. That item stays open as a `tool:` row, and the project's layer comparison stands in for it (see below).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| header rate | 100% | 100% | r15, 6e0f22e (bench workload) |
| install interval | at most 4 cycles | 2.385 cycles | r15, 6e0f22e |
| header to result latency | at most 25 cycles | 18 cycles | r15, 6e0f22e |
| line and branch coverage | 90% | 99.4% and 98.7% | r15, 6e0f22e |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r15, 6e0f22e |
| setup at SS, 5% OCV, 25 ps uncertainty | 0 ps | +12.6 ps | r15, 6e0f22e |
| hold at FF, 10 ps uncertainty | 0 ps | +0.45 ps | r15, 6e0f22e |
| slew at SS | 320 ps | 254 ps worst | r15, 6e0f22e |
| port registers from the mean clock arrival | 41.7 ps (5%) | 18.3 ps | r15, 6e0f22e |
| tap-to-tap skew of the core trunk | 15 ps | 15.4 ps SS, 13.2 ps FF (final parasitics) | r15, 6e0f22e |
| static IR drop | 3% | 1.69% VDD, 1.67% VSS | r15, 6e0f22e |
| DRC, LVS, routing | pass | pass (router: 0 violations) | r15, 6e0f22e |
| RTL random comparison, equivalence | pass | pass | r15, 6e0f22e |
| power on the bench workload | -- | 146.6 mW | r15, 6e0f22e |
| die area at RTL freeze | 39,838 to 39,878 um2 | 39,858.0 um2 (436.752 x 91.260 um) | r15, 6e0f22e |
| utilization including spares | 48% | 48.2% final | r15, 6e0f22e |
| placed cells | about 50,000 | 55,328 | r15, 6e0f22e |
| SLVT share of cells | at most 35% | 12.4% | r15, 6e0f22e |
| spare area, spare distance | about 2%, 25 um | 2.06%, 23.5 um | r15, 6e0f22e |
| scan chains shift | 17 chains | 13,054 flops pass | r15, 6e0f22e |
| ECO nets rerouted | changed nets only | 1,147 of 54,711 | r15, 6e0f22e |
| B0 gates per change | at most 30 | 30, and 21 gates with one spare flop | b0-27, 49aaeed |
| B0 base layers unchanged | 0 shapes | 0 on every layer below V1, M1 included (layer comparison); sign-off's frozen M1 item lists 99 nets (`tool:` row) | b0-27, 49aaeed |
| B0 setup at SS | 0 ps | +12.6 ps (TT passes) | b0-27, 49aaeed |
| B0 hold at FF | 0 ps | +0.63 ps | b0-27, 49aaeed |
| B0 slew at SS | 320 ps | pass | b0-27, 49aaeed |
| B0 equivalence to its RTL, bench, DRC, LVS, routing | pass | pass | b0-27, 49aaeed |
| B0 cells added, removed, moved, resized | 0 | 0 (99 nets rerouted) | b0-27, 49aaeed |

Runs r16 (e40a8fc) and r17 (49aaeed), the release runs, gave the same A0 figures wherever their sign-off reports state them: slack, power, VDD IR drop, port-register skew, coverage, mutants, the bench figures, areas and the cell count. Timing, power and IR figures rest on the SRAMs' typical-only views and are estimates. Every run has a row in runs/runs.rst and a record beside it.

## Closed and open

Closed: the specification, interface and integration documents and the review table; the reference model and its bench cases; the RTL of every unit with all 16 SRAMs at size, frozen at 2cad036 with one recorded change (97b8a17, the reply MSS decoded in cycle 17, from a sign-off report); the testbench; constraints for modes `func` and `shift`; the whole flow from synthesis through the fixed outline, the power grid with its macro grids, spares, placement, scan stitching, the clock tree with the designed trunk, global and detailed routing, a timing ECO round that reroutes only the changed nets, fill, extraction, GDS and the hand-off views; the scan shift simulation and the four-state reset run on the final database; A0's sign-off (`SIGNOFF PASS`, runs r13, r14 and r15); B0's slew (run b0-5) and setup (runs b0-10 and b0-23), closed by building its comparison beside the registers and joining it after A0's admission gate; B0's RTL, model and testbench patches, its bench, coverage and mutants, and its equivalence to the changed RTL; B0's base layers, closed by routing the changed nets with every other wire held and the routed pins shrunk to where a via fits inside them, and by mending the corner spacing faults that this routing leaves against held wires with short extensions of the changed nets' line ends (runs b0-26 and b0-27, runs/b0_eco.rst, section 10); the layer comparison script and the spare-cell map.

Open (placed cells and B0's frozen item also stand in signoff/pending with their figures):
- Placed cells: 55,328 against about 50,000. They are what the function, scan, the clock trees and hold repair need (specification, section 17.1), so nothing is padded or cut. Of them, 621 are tie cells, one for each constant input, 607 of them on SRAM inputs (run r17's final database); sharing ties among the pins of one SRAM would change A0's placement and needs a closure run of its own.
- The trunk's tap-to-tap skew is 15.4 ps at SS on the final parasitics, against the specification's 15 ps. Sign-off's port-register skew passes with 18.3 ps against 41.7 ps.
- B0's sign-off is open on one item, the frozen check's layer/M1, which stands in signoff/pending as a `tool:` row. The check compares each net's VIA12 and M1 wires as objects, so it lists every VIA12 that the change lands on a cell's M1 pin and every via enclosure drawn again where the change took a VIA12 away (99 nets in run b0-27), although each new via's enclosure lies inside its pin and the M1 mask is A0's. A metal-only change on this kit's cells, whose pins are on M1, cannot connect a spare without a new VIA12 on its pin, so no such change can pass that item. The layer comparison (`make compare-layers`, runs/b0_layers.rst), which XORs the two GDS files and finds no layer below V1 differing, stands in for it; it fails on a copy of A0 with one cell moved (`make compare-layers-bad`).

There is one level, so flat timing across a hierarchy does not apply.

## Release

Release 1.1 is commit 83ed240, which carries runs/release.rst for run r17, `make signoff` on a fresh clone of commit 49aaeed in an empty build folder (109 minutes). A0 is signed off (`SIGNOFF PASS` in the make and under `signoff run --release`, with the locked limits compared). B0, built in the same make, has A0's base layers and passes every sign-off check but the frozen M1 item, the `tool:` row above, so it is not signed off: `signoff run` ends `SIGNOFF OPEN` and `signoff run --release` fails on that item alone. B0 goes out from its routed database of run b0-27. Release 1.0 (commit c86487c, run r16) had the same A0 and a B0 whose M1 differed from A0's in 118 shapes; release 1.1 replaces it. runs/release.rst gives each verdict.

The hand-off views of each stepping (`make views`, `make views-b0`): GDS, LEF, the netlist, SPEF of the slow and fast corners, the SDC of modes `func` and `shift`, and one Liberty view a corner. doc/integration.rst says what the parent does with each, and holds the pin map, clocks, port budgets, supply pins and IR assumptions, the spare-cell map and B0's differences.

## Use

The project needs the `signoff` command installed on the machine, with OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE`) and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, four-state reset run, `signoff` function checks of A0 (bench, coverage, mutants) and B0's bench, the flow to detailed placement with its constraint, early sign-off, floorplan and feed-point checks |
| `make place`, `make cts`, `make route_global`, `make route`, `make eco`, `make final`, `make views` | the flow to a stage, restarting from the first stage whose inputs changed |
| `make signoff` | every stage to GDS and the views, `signoff run` in full, the project's own checks of the final database (scan shift, four-state reset run, utilization, SLVT share, spares, placed cells, floorplan targets), then B0: its synthesis, ECO, views, `signoff run`, scan shift and the layer comparison with A0 |
| `make b0-sources`, `make b0`, `make signoff-b0` | B0's patched sources, its ECO on A0's final database, and its sign-off |
| `make scan-shift CHECKED_ODB=...` | scan shift simulation through every chain of a database |
| `make power-sources` | regenerate the IR feed points from the grid stage |
| `make model` | regenerate the bench cases from the reference model |
| `make compare-layers`, `make compare-layers-bad` | layer-by-layer XOR of A0's and B0's GDS, failing on any base layer that differs; the failing case moves one cell in a copy of A0's GDS |
| `make spare-map RUN=...`, `make pin-map RUN=...` | regenerate the spare-cell map and the pin tables of the integration notes from a final database |

`THREADS` (default 8) pins the thread count of every tool.
