# Iasi-SCR

Iasi-SCR is a per-VIP SYN-cookie responder for one 800G ingress pipe of a load-balancing switch. It takes one parsed IPv4/TCP header every cycle at 1.2 GHz, answers SYNs to a VIP with a SipHash-1-3 cookie under a per-VIP token-bucket meter, validates returning ACKs, and queues an install record for each new flow. It is one flat ASAP7 block with 16 SRAM macros and about 55,000 placed cells, built from hand-written SystemVerilog through OpenROAD-flow-scripts synthesis and the project's own Tcl stages. A0 is the first stepping. B0 is a metal-only change of A0 built from its placed spare cells. D1 is the same function as B0 hardened again, as the cell `iasi_scr_d1`, for a second slot about twice as long as it is high, with its own outline, pins, grid, clock trunk, shared tie cells and hand-off names. C0 is a full-layer stepping of A0's slot with B0's function, in which every SRAM clock pin has a clock gate of its own, so that the block draws 66.6 mW on the bench workload against its 110 mW budget, where A0 draws 146.6 mW. C0 keeps A0's outline, pins, grid and floorplan, and its hand-off views name the cell `iasi_scr`.

![routed layout of C0, run c0-10 of release run r23](runs/layout_c0-10.png)

A0, B0, D1 and C0 are signed off. Release 1.4 (commit 95eef10, runs/release.rst) is the latest release and carries all four: `make signoff` on a fresh clone of commit 7376a97 (run r23) gave `SIGNOFF PASS` for `iasi_scr`, `iasi_scr_b0`, `iasi_scr_d1` and `iasi_scr_c0`, and `signoff run --release` passes on each level's final database of that run. D1's ECO round in that run was ended by the kernel's out-of-memory handler and run again in the same clone, so D1's final database comes from the resumed part of the run; its figures equal those of every earlier D1 run. A0's and B0's databases are release 1.2's files (`make levels-unchanged`). C0's figures in the release run are setup +11.3 ps at SS, hold +7.3 ps at FF, 66.6 mW on the bench workload, IR drop 0.59% and 54,604 placed cells, and its own checks pass (runs/release.rst, runs/c0_closure.rst). The project's own floorplan check fails on A0's placed-cell target, which stands in signoff/pending.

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
| static IR drop | 2.0% | 1.69% VDD, 1.67% VSS | r19, 5796d31 |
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
| B0 gates per change | at most 30 | 30, and 21 gates with one spare flop | b0-29 (r18), 1bf2938 |
| B0 base layers unchanged | 0 shapes | 0 on every layer below V1, M1 included (layer comparison) | b0-29 (r18), 1bf2938 |
| B0 setup at SS | 0 ps | +12.6 ps (TT passes) | b0-29 (r18), 1bf2938 |
| B0 hold at FF | 0 ps | +0.63 ps | b0-29 (r18), 1bf2938 |
| B0 slew at SS | 320 ps | pass | b0-29 (r18), 1bf2938 |
| B0 equivalence to its RTL, bench, DRC, LVS, routing | pass | pass | b0-29 (r18), 1bf2938 |
| B0 cells added, removed, moved, resized | 0 | 0 (99 nets rerouted) | b0-29 (r18), 1bf2938 |
| B0 frozen check | pass | pass, with 99 nets on the generated exception list (248 new VIA12 inside pins, 120 removed inside pins, 77 removed with the enclosure drawn again) | b0-29 (r18), 1bf2938 |
| B0 sign-off | `SIGNOFF PASS`, `--release` | `SIGNOFF PASS`, `--release` passes | b0-29 (r18), 1bf2938 |
| D1 die area | 38,600 to 40,200 um2 | 39,363.7 um2 (280.368 x 140.400 um, core aspect 2.03) | d1-3, 5796d31 |
| D1 utilization including spares | 47% to 49% | 48.3% | d1-3, 5796d31 |
| D1 placed cells | about 55,000 | 55,764, of which 16 tie cells on the 607 constant SRAM pins | d1-3, 5796d31 |
| D1 setup at SS, hold at FF | 0 ps | +7.2 ps, +0.8 ps | d1-3, 5796d31 |
| D1 tap-to-tap skew of the trunk | 15 ps | 9.8 ps SS, 5.4 ps FF (final parasitics) | d1-3, 5796d31 |
| D1 port registers from the mean clock arrival | 41.7 ps (5%) | 21.4 ps | d1-3, 5796d31 |
| D1 clock-pin slew at TT | 60 ps | 56.3 ps | d1-3, 5796d31 |
| D1 static IR drop | 2.0% | 1.48% VDD, 1.78% VSS | d1-3, 5796d31 |
| D1 power on the bench workload | -- | 147.2 mW | d1-3, 5796d31 |
| D1 SLVT share, spares | at most 35%; about 2%, 25 um | 11.3%; 2.10%, 22.1 um | d1-3, 5796d31 |
| D1 scan chains shift, four-state reset run | pass | 17 chains pass, pass | d1-3, 5796d31 |
| D1 hand-off names against A0's and B0's | distinct | distinct | d1-3, 5796d31 |
| D1 sign-off | `SIGNOFF PASS`, `--release` | `SIGNOFF PASS` (d1-3); `SIGNOFF PASS` and `--release` passes (r19, setup +9.6 ps, hold +0.87 ps); `SIGNOFF PASS` in r20 to r22; `SIGNOFF PASS` and `--release` passes in release run r23 (d1-8, +7.2 ps, +0.84 ps) | d1-3 and r19, 5796d31; d1-8 (r23), 7376a97 |
| C0 power on the bench workload, TT | at most 110 mW | 66.6 mW (SRAM clock pins 4.3 mW, against A0's 83.9 mW) | c0-10 (r23), 7376a97 |
| C0 power and IR drop in a SYN flood | -- (budgeted by the parent) | 121.4 mW (173 mA a rail, above the 160 mA of the supply plan), IR drop 1.70% | c0-10 (r23), 7376a97 |
| C0 die area, pins, abstract | A0's | 39,858.0 um2; placed abstract equal to A0's (857 pins, 1,015 pin shapes, 13 obstruction layers) | c0-3, 6402c3d |
| C0 setup at SS, hold at FF | 0 ps | +11.3 ps, +7.3 ps (c0-3: +9.9 ps, +0.05 ps) | c0-10 (r23), 7376a97 |
| C0 tap-to-tap skew of the trunk | 15 ps | 12.3 ps SS, 9.2 ps FF (final parasitics) | c0-10 (r23), 7376a97 |
| C0 SRAM clock arrival against A0's | ahead of the registers | 4.2 to 22.6 ps earlier than A0's at SS, 0.2 to 13.8 ps at FF, every gate on A0's tap | c0-10 (r23), 7376a97 |
| C0 SRAM gate enables, clock-gating checks | 0 ps | +100.1 ps setup at SS, +144.4 ps hold at FF, worst | c0-3, 6402c3d |
| C0 port registers from the mean clock arrival | 41.7 ps (5%) | 18.4 ps in mode `func` (35.0 ps in mode `shift`, whose window is 500 ps) | c0-10 (r23), 7376a97 |
| C0 clock-pin slew at TT | 60 ps | 55.7 ps | c0-10 (r23), 7376a97 |
| C0 static IR drop, bench workload | 2.0% | 0.59% | c0-10 (r23), 7376a97 |
| C0 placed cells | about 55,000 | 54,604, of which 16 tie cells on the 607 constant SRAM pins | c0-10 (r23), 7376a97 |
| C0 utilization, SLVT share, spares | 48%; at most 35%; about 2%, 25 um | 48.1%; 11.6%; 2.07%, 23.5 um | c0-10 (r23), 7376a97 |
| C0 RTL in lockstep with B0's | every output equal in every cycle | 12 bench runs equal; the failing case fails | c0-10 (r23), 7376a97 |
| C0 bench, coverage, mutants, equivalence, gate-level runs | pass | pass (B0's testbench unchanged) | c0-3, 6402c3d |
| C0 scan chains shift, four-state reset run | pass | 17 chains, 13,055 flops pass; pass | c0-10 (r23), 7376a97 |
| C0 drop-in views and hand-off names against D1's | A0's abstract; distinct | `DROP-IN PASS` on the hand-off LEF; distinct | c0-10 (r23), 7376a97 |
| C0 sign-off | `SIGNOFF PASS`, `--release` | `SIGNOFF PASS` with `--record`, and `--release` passes (c0-3); `SIGNOFF FAIL` in r20 on one hold path, -0.75 ps at FF, and in r21 on a buffer name; `SIGNOFF PASS` and `--release` passes in r22 (c0-9, setup +11.3 ps, hold +7.3 ps) and in release run r23 (c0-10, the same figures) | c0-3, r20 to r23 |

Runs r16 (e40a8fc), r17 (49aaeed) and r18 (1bf2938), the release runs, gave the same A0 figures wherever their sign-off reports state them: slack, power, VDD IR drop, port-register skew, coverage, mutants, the bench figures, areas and the cell count. Timing, power and IR figures rest on the SRAMs' typical-only views and are estimates. Every run has a row in runs/runs.rst and a record beside it.

## Closed and open

Closed: the specification, interface and integration documents and the review table; the reference model and its bench cases; the RTL of every unit with all 16 SRAMs at size, frozen at 2cad036 with one recorded change (97b8a17, the reply MSS decoded in cycle 17, from a sign-off report); the testbench; constraints for modes `func` and `shift`; the whole flow from synthesis through the fixed outline, the power grid with its macro grids, spares, placement, scan stitching, the clock tree with the designed trunk, global and detailed routing, a timing ECO round that reroutes only the changed nets, fill, extraction, GDS and the hand-off views; the scan shift simulation and the four-state reset run on the final database; A0's sign-off (`SIGNOFF PASS`, runs r13, r14 and r15); B0's slew (run b0-5) and setup (runs b0-10 and b0-23), closed by building its comparison beside the registers and joining it after A0's admission gate; B0's RTL, model and testbench patches, its bench, coverage and mutants, and its equivalence to the changed RTL; B0's base layers, closed by routing the changed nets with every other wire held and the routed pins shrunk to where a via fits inside them, and by mending the corner spacing faults that this routing leaves against held wires with short extensions of the changed nets' line ends (runs b0-26 and b0-27, runs/b0_eco.rst, section 10); B0's sign-off (`SIGNOFF PASS` and `--release`, runs b0-28 and b0-29), with the frozen check's exception list generated from the change's record of V0 and M1 (runs/b0_eco.rst, section 11); the layer comparison script and the spare-cell map.

Closed for D1: its section of the specification (section 19) and its rows of the review table; the level-aware flow, in which D1 takes A0's stages with its own outline and macro rows, pin edges, shared tie cells, long-net drivers, eight-tap trunk and ECO hooks; its sign-off (`SIGNOFF PASS`, run d1-3); its own checks (floorplan with its failing cases, trunk skew with its failing case, scan shift, reset run, hand-off names with their failing case); its hand-off views under the cell name `iasi_scr_d1` (`make views-d1`) and its section of the integration notes.

Closed for C0: its section of the specification (section 20) and its rows of the review table; its sources, B0's with c0/c0_rtl.patch (26 SRAM clock gates in the five SRAM wrappers, the gate's own wrapper around `ICGx8DC` with its simulation model, and `scan_en` brought into the meter unit); its flow level (`FLOW_LEVEL=c0`), with A0's floorplan, grid, spares and trunk, every pin at A0's place, D1's shared ties and long-net drivers, the gates hung on their taps after the register trees and kept out of their balance, the tap buffers sized to their loads, and a second ECO round on the first round's parasitics, each round ending with a hold check that reads the routed parasitics again, since the repair can leave a net on estimated ones (runs/c0_closure.rst, section 4); its sign-off (`SIGNOFF PASS` with `--record`, run c0-3, and `SIGNOFF PASS` with `--release` in release run r23, release 1.4); its own checks (lockstep run against B0's RTL, drop-in abstract against A0's, floorplan targets, trunk skew, SRAM clock arrivals against A0's and the SRAM gate power table, each with its failing case; scan shift and the four-state reset run); the power and IR drop of a SYN flood; its hand-off views under the cell name `iasi_scr` (`make views-c0`) and its section of the integration notes. The clock tree stage now repeats exactly (runs/c0_closure.rst, section 5): `optimize_mirroring` took nets of equal length in memory-address order, and a pass in a fixed order replaces it, which on A0's placed database gives release 1.2's tree-stage database bit for bit.

Open (placed cells also stand in signoff/pending with their figure):
- Placed cells: 55,328 against about 50,000. They are what the function, scan, the clock trees and hold repair need (specification, section 17.1), so nothing is padded or cut. Of them, 621 are tie cells, one for each constant input, 607 of them on SRAM inputs (run r17's final database); sharing ties among the pins of one SRAM would change A0's placement and needs a closure run of its own.
- A0's trunk has 15.4 ps of tap-to-tap skew at SS on the final parasitics, against the specification's 15 ps. Sign-off's port-register skew passes with 18.3 ps against 41.7 ps. A0's database is frozen; the cause, the load of the SRAM clock buffers on taps 3 and 6 and a detour of the trunk's second level, is fixed in C0 (11.8 ps at SS, run c0-3).
- B0's exception list lets the frozen check pass every change of a listed net's wiring on V0 and M1. That no such change alters the masks rests on the generator, which lists a net only when each of its differences is an allowed kind, and on the layer comparison of the GDS (`make compare-layers`), which fails on an M1 shape added to a listed net (`make compare-layers-bad`); the generator reads the databases, not the GDS.
- The placement stage of every level ends with `optimize_mirroring`, the command that made the tree stage differ between runs (runs/c0_closure.rst, section 5). Placed twice a level from run r23's database (runs rep-15 to rep-20), every level gave r23's placed database bit for bit, as the fresh clones of runs r20 to r22 had agreed with each other, which shows no difference but proves no repeat, since the command's order of equal nets is not fixed by the script. The stage is kept as it is because A0's and B0's released databases come from it.
- C0's shift-mode port registers lie 35.0 ps from the mean clock arrival in release run r23, and 34.8 ps in c0-3 (limit 500 ps in that mode; the functional figure is 18.4 ps against 41.7 ps, A0's 18.3 ps), and its tree stage adds 2,892 hold buffers against A0's 2,566. Both come from the key-commit clock gate, which placement hung on tap 3's gate feed and the tree builder then moved 79 um west of it, so the commit registers and the SipHash stage-4 registers sharing that feed are clocked late (runs/c0_closure.rst, section 8). Hanging each register gate again on the feed beside its root buffer would remove both; it was found by query on run c0-3's databases and has not been run. The tree stage's cell report now counts hold buffers inside modules too, and its split by end pin adds up to these totals.
- C0 draws 121.4 mW in a SYN flood (run c0-3, `make c0-flood`), 173 mA a rail, above the 160 mA that the parent's supply plan gives the block and above the plan's estimate of about 110 mW, because the logic outside the SRAMs draws 39 mW there. The power goal on the bench workload passes (66.6 mW); the integration notes give both currents for the parent's budget.
- Memory of `make signoff`: when the ECO rounds of two levels and a sign-off run met, the make needed more than a 48 GB machine has, and the kernel's out-of-memory handler ended an ECO round (D1's in runs r20 and r23, C0's in r22); the stage was run again from its saved inputs. Since release 1.4, D1's and C0's ECO rounds take one lock (`flock build/eco.lock`) and run one at a time. No full `make signoff` has run with the lock yet, and it makes the run longer by up to one ECO round.

Each level is flat, and D1 and C0 are separate cells rather than partitions of A0, so flat timing across a hierarchy does not apply.

## Release

Release 1.4 is commit 95eef10, which adds runs/release.rst, the record of run r23: `make signoff` at eight threads on a fresh clone of commit 7376a97 in an empty build folder, 157 minutes. It carries A0, B0, D1 and C0, each with `SIGNOFF PASS` in the run and under `signoff run --release` on that run's databases. D1's ECO round was ended there by the kernel's out-of-memory handler, while two ECO rounds and a sign-off run shared the machine, and was run again in the same clone with `make signoff-d1-all`. A0's and B0's final databases are release 1.2's files (`make levels-unchanged`). Between commit 7376a97 and the release only documents, run records and the layout picture changed. After the release, main adds the lock that runs D1's and C0's ECO rounds one at a time and the tree-stage report's count of hold buffers inside modules; neither changes a stage's database (the report follows the stage's write, runs rep-13 and rep-14), and no full `make signoff` has run on them.

Release 1.3 (commit c68e426, run r19, runs/release_1.3.rst) carried A0, B0 and D1, and release 1.2 (commit 3654f72, run r18, runs/release_1.2.rst) A0 and B0. Runs r20 to r22 (runs/run_r20.rst, runs/run_r22.rst) were fresh-clone runs toward release 1.4 that did not pass all four levels in one run.

The hand-off views of each level (`make views`, `make views-b0`, `make views-d1`, `make views-c0`): GDS, LEF, the netlist, SPEF of the slow and fast corners, the SDC of modes `func` and `shift`, and one Liberty view a corner. D1's views name the cell `iasi_scr_d1` throughout, so that a parent can read them beside B0's, and C0's name the cell `iasi_scr`, because C0 takes A0's or B0's place. doc/integration.rst says what the parent does with each, and holds the pin map, clocks, port budgets, supply pins and IR assumptions, the spare-cell map, B0's differences and the sections of D1 and C0.

## Use

The project needs the `signoff` command installed on the machine, with OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE`) and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the test command. A0: model check, four-state reset run, `signoff` function checks (bench, coverage, mutants), the flow to detailed placement with its constraint, early sign-off, floorplan and feed-point checks. B0: synthesis, its bench, the failing cases of its gate count and exception-list generator. D1, beside A0: the flow to detailed placement from B0's netlist, its feed-point check, `signoff run --early` and the floorplan check with its two failing cases. C0, beside A0 and D1: its sources and synthesis, the flow to detailed placement, its feed-point check, `signoff run --early`, the floorplan check with its two failing cases, the lockstep run against B0 on two bench runs with its failing case, and its placed abstract against A0's with the drop-in check's failing cases |
| `make place`, `make cts`, `make route_global`, `make route`, `make eco`, `make final`, `make views` | the flow to a stage, restarting from the first stage whose inputs changed |
| `make signoff` | every stage to GDS and the views, `signoff run` in full, the project's own checks of the final database (scan shift, four-state reset run, utilization, SLVT share, spares, placed cells, floorplan targets), then B0: its synthesis, ECO, views, `signoff run`, scan shift, the layer comparison with A0 and its failing cases, the exception list generated again against the committed one, and A0's and B0's databases and layouts against release 1.2's; D1 (`make signoff-d1-all`) and C0 (`make signoff-c0-all`) run beside them, and C0's checks against A0 and the hand-off names of the levels follow last |
| `make b0-sources`, `make b0`, `make signoff-b0` | B0's patched sources, its ECO on A0's final database, and its sign-off |
| `make d1-place`, `make d1-cts`, `make d1-route_global`, `make d1-route`, `make d1-final`, `make views-d1` | D1 in build/d1 from B0's netlist, at its pinned six threads, to a stage and to its views |
| `make c0-sources`, `make c0-place`, `make c0-cts`, `make c0-route`, `make c0-eco`, `make c0-final`, `make views-c0` | C0 in build/c0 from B0's sources with c0/c0_rtl.patch, at its pinned six threads, to a stage and to its views |
| `make signoff-c0-all`, `make c0-against-a0` | C0's final database, views, feed-point check, `signoff run`, the SYN-flood power and IR run (`make c0-flood`), the SRAM gate power table, the lockstep run against B0, scan shift, reset run, floorplan check and trunk skew, each with its failing case; then the drop-in abstract and SRAM clock arrivals against A0's |
| `make c0-lockstep`, `make c0-lockstep-short`, `make c0-lockstep-bad` | B0's and C0's RTL in lockstep on every bench run (or on two), and the failing case with a read gate on the write enable |
| `make check-floorplan-c0`, `make check-floorplan-c0-bad`, `make check-floorplan-c0-ties-bad`, `make c0-trunk-skew`, `make c0-trunk-skew-bad`, `make c0-dropin`, `make c0-dropin-placed`, `make c0-dropin-bad`, `make c0-macro-clocks`, `make c0-gate-power` | C0's own checks one by one (`C0_ODB`, `C0_FINAL=1` on the final database) |
| `make c0-pin-places RUN=...`, `make c0-spare-map RUN=...`, `make c0-image` | A0's pin places for C0's pin script, generated from A0's final database, and C0's spare tables and layout picture |
| `make signoff-d1-all` | D1's final database, views, feed-point check, `signoff run`, scan shift, reset run, floorplan check and trunk skew with its failing case |
| `make check-floorplan-d1`, `make check-floorplan-d1-bad`, `make check-floorplan-d1-ties-bad`, `make d1-trunk-skew`, `make d1-trunk-skew-bad` | D1's floorplan targets on a database (`D1_ODB`, `D1_FINAL=1` on the final one), their failing cases, and the trunk skew at SS and FF |
| `make handoff-names`, `make handoff-names-bad` | D1's LEF, Liberty, netlist and GDS views read with A0's, B0's and C0's, failing on a name in two levels |
| `make levels-unchanged` | A0's and B0's final databases and layouts compared with release 1.2's |
| `make d1-power-sources`, `make d1-pin-map RUN=...`, `make d1-spare-map RUN=...`, `make d1-image` | D1's IR feed points, its tables of the integration notes and its layout picture |
| `make scan-shift CHECKED_ODB=...` | scan shift simulation through every chain of a database |
| `make power-sources` | regenerate the IR feed points from the grid stage |
| `make model` | regenerate the bench cases from the reference model |
| `make compare-layers`, `make compare-layers-bad` | layer-by-layer XOR of A0's and B0's GDS, failing on any base layer that differs; the failing cases move one cell in a copy of A0's GDS and add one M1 shape to a net of B0's exception list in a copy of B0's |
| `make b0-except-check`, `make b0-except-record`, `make b0-except-bad` | B0's exception list of the frozen check generated from the change's record: compared with signoff/iasi_scr_b0.except.toml (fails on a difference or a net left off), copied over it, and the generator's failing cases on a small record |
| `make spare-map RUN=...`, `make pin-map RUN=...` | regenerate the spare-cell map and the pin tables of the integration notes from a final database |

`THREADS` (default 8) pins the thread count of every tool of A0 and B0. D1's and C0's stages run at six threads whatever `THREADS` is, so that their runs repeat.
