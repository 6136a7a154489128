# Iasi-SCR

## 1 Design

Iasi-SCR is a per-VIP SYN-cookie responder for one 800G ingress pipe of a load-balancing switch. It takes one parsed IPv4/TCP header every cycle, answers SYNs to a VIP with a SipHash-1-3 cookie under a per-VIP token-bucket meter, validates returning ACKs and queues an install record for each new flow. Each level is one flat ASAP7 block with 16 SRAM macros and about 55,000 placed cells, built from hand-written SystemVerilog through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

The block has five levels, four of them at 1.2 GHz. A0 is the first stepping. B0 is a metal-only change of A0 built from its placed spare cells, with A0's base layers. D1 has B0's function, hardened again as the cell `iasi_scr_d1` for a slot about twice as long as it is high. C0 is a full-layer stepping of A0's slot with B0's function, in which each SRAM clock pin has a dedicated clock gate, and it draws 66.6 mW on the bench workload where A0 draws 146.6 mW (runs c0-10 and r15). E0 is the speed grade, C0 closed again at 1.3 GHz (769.2 ps) with C0's function, outline, pins, grid and floorplan. All five levels are signed off in release 1.5. C0 and E0 take the place of A0 or B0 under the same cell name, `iasi_scr`.

![routed layout of E0, run e0-6 of release run r25](runs/layout_e0-6.png)

## 2 Targets and results

Table 1 gives each target against the figure measured at each level.

| Target | Limit | A0 | B0 | D1 | C0 | E0 |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | 0 ps | +12.6 ps | +12.6 ps | +7.2 ps | +11.3 ps | +8.1 ps |
| hold at FF, 10 ps uncertainty | 0 ps | +0.45 ps | +0.63 ps | +0.84 ps | +7.3 ps | +8.0 ps |
| power on the bench workload, TT | at most 110 mW (C0, E0) | 146.6 mW | 146.6 mW (b0-34) | 147.2 mW | 66.6 mW | 67.35 mW |
| power in a SYN flood, TT | budgeted by the parent, whose plan gives 160 mA a rail | -- | -- | -- | 121.4 mW, 173 mA a rail | 127.5 mW, 182 mA a rail |
| static IR drop, bench workload | 2.0% | 1.69% VDD, 1.67% VSS (r19) | 1.69% (b0-34) | 1.48% VDD, 1.78% VSS | 0.59% | 0.65% |
| static IR drop, SYN flood | 2.0% | -- | -- | -- | 1.70% | 1.81% |
| tap-to-tap trunk skew at SS and FF | 15 ps | 15.4 ps, 13.2 ps (missed) | -- | 9.8 ps, 5.4 ps | 12.3 ps, 9.2 ps | 14.3 ps, 9.8 ps |
| port registers from the mean clock arrival, mode `func` | 5% of the cycle (41.7 ps) | 18.3 ps | 18.4 ps (b0-34) | 21.4 ps | 18.4 ps | 26.5 ps (limit 38.5 ps) |
| clock-pin slew at TT | 60 ps | 40.3 ps (r23) | 40.4 ps (b0-34) | 56.3 ps | 55.7 ps | 47.4 ps |
| placed cells | about 50,000 (D1, C0, E0: about 55,000) | 55,328 (missed) | 55,328 (b0-34) | 55,764 | 54,604 | 54,712 |
| utilization including spares | 48% (47% to 49%) | 48.2% | 48.2% (b0-34) | 48.3% | 48.1% | 48.2% |
| SLVT share of cells | at most 35% | 12.4% | -- | 11.3% | 11.6% | 14.1% |
| spare area, farthest point from a spare set | about 2%, 25 um | 2.06%, 23.5 um | 52 of A0's 1,568 spares used | 2.10%, 22.1 um | 2.07%, 23.5 um | 2.06%, 23.5 um |
| die area | 39,838 to 39,878 um2 (D1: 38,600 to 40,200 um2) | 39,858.0 um2 | A0's | 39,363.7 um2 | 39,858.0 um2 (c0-3) | 39,858.0 um2 |
| header rate, mean install interval on the bench workload, header to result latency | 100%, at most 4 cycles, at most 25 cycles | 100%, 2.385 cycles, 18 cycles | -- | -- | -- | 100%, 2.385 cycles, 18 cycles |
| line and branch coverage | 90% | 99.4%, 98.7% | pass | -- | pass (c0-3) | 99.4%, 98.8% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | pass | -- | pass (c0-3) | 30 of 30, 20 of 20 |
| scan shift through the 17 chains | pass | 13,054 flops pass | 13,054 flops pass | pass | 13,055 flops pass | 13,055 flops pass |
| SRAM gate enables, clock-gating checks | 0 ps | -- | -- | -- | +100.1 ps setup, +144.4 ps hold (c0-3) | +99.5 ps setup (own family count, e0-4) |
| metal-only change | at most 30 gates a change, no base layer changed | -- | 30 gates, and 21 with one spare flop, with no shape changed below V1 | -- | -- | -- |
| DRC, LVS, router violations | pass, 0 | pass, 0 | pass, 0 | pass, 0 | pass, 0 | pass, 0 |
| sign-off | `SIGNOFF PASS`, `--release` | both pass (r23, r25) | both pass (b0-34, b0-36) | both pass (d1-8, d1-10) | both pass (c0-10, c0-12) | both pass |

Each column comes from one run unless a cell names another. A0's is run r15 (commit 6e0f22e), B0's run b0-29 of release run r18 (1bf2938), D1's run d1-3 (5796d31), C0's run c0-10 of release run r23 (7376a97) and E0's run e0-6 of release run r25 (4b9d735). The other runs named are r19 (5796d31), r23 with its parts b0-34 and d1-8 (7376a97), c0-3 (6402c3d), e0-4 (9765766), and r25 with its parts b0-36, d1-10 and c0-12 (4b9d735), which gave release 1.4's figures for A0, B0, D1 and C0 again. E0 is timed at 769.2 ps against C0's limits, with the external port budgets scaled to the same share of the cycle, so its port-register limit is 38.5 ps. A dash marks a figure that does not apply to the level or that its run records do not give. B0 reroutes 99 nets and uses placed spare cells with no cell added, moved or resized. Its outline, trunk and SLVT share are therefore A0's and were not measured again. The SYN-flood window was run for C0 and E0 only, whose power follows the traffic, and E0's window is the same flood found again at 769.2 ps. Timing, power and IR figures rest on the SRAMs' typical-only views and are estimates. runs/runs.rst has a row for every run and names its record, and runs/levels.rst gives the full table of each level.

## 3 Closed and open

A0, B0, D1, C0 and E0 are signed off in release 1.5. Closed:
- the specification, the interface and integration documents, the review table, the reference model and the testbench
- the RTL of every unit with all 16 SRAMs at size, frozen at 2cad036 with one recorded change (97b8a17), and the constraints of modes `func` and `shift`
- the flow from synthesis to GDS and the hand-off views, with a timing ECO round that reroutes only the changed nets
- B0's change, with no base layer differing from A0's (`make compare-layers`, run b0-29)
- D1 and C0 with their own checks and hand-off views, and C0's power goal
- a clock tree stage that repeats bit for bit (runs/c0_closure.rst, section 5)
- E0 at 769.2 ps with its RTL patch, signed off with setup +8.1 ps and hold +8.0 ps and 14.1% SLVT cells (run e0-6, runs/e0_closure.rst), its first record by path family (runs/e0_first_record.rst), its own checks, views and integration notes
- release 1.5, a fresh-clone `make signoff` that passes sign-off for all five levels, with `--release` passing on each (run r25, runs/release.rst)

Open:
- A0 has 55,328 placed cells against about 50,000 (run r15). They are what the function, scan, the clock trees and hold repair need, so nothing is padded or cut, and the target stands in signoff/pending with its figure.
- A0's trunk skew is 15.4 ps at SS against 15 ps (run r15). A0's database is frozen, and C0 removes the cause (12.3 ps, run c0-10).
- C0 draws 173 mA a rail in a SYN flood, above the 160 mA that the parent's supply plan gives the block (run c0-10). The integration notes give both currents.
- C0's key-commit clock gate is moved 79 um from its feed by the tree builder (E0 hangs every register gate again beside its root buffer, and its shift-mode port figure falls to 26.5 ps, run e0-4). This puts C0's shift-mode port registers 35.0 ps from the mean arrival (run c0-10, limit 500 ps in that mode) and adds hold buffers (2,892 against A0's 2,566, runs c0-3 and r13). The cause was found by query on run c0-3's databases, and the fix, hanging each register gate again on the feed beside its root buffer, has not been run.
- B0's exception list lets the frozen check pass any change of a listed net's wiring on V0 and M1. That the masks are unchanged rests on the list's generator and on the layer comparison of the GDS.
- The placement stage ends with `optimize_mirroring`. Runs rep-15 to rep-20 gave run r23's placed databases bit for bit, which is observed but not proven, because the script does not fix the command's order of equal nets.
- E0's first ECO round ends with 245 router violations (run e0-6) after two stops on pins without access points, and its second round clears them. The ECO script checks that every net is routed, not that the router ended clean.
- E0 draws 182 mA a rail in the SYN flood (127.5 mW, run e0-6), above the supply plan's 160 mA, as C0 does.
- `make signoff` builds five levels side by side. The ECO lock runs the ECO rounds one at a time, but nothing bounds the four detailed routes, which took 47.7 GB of the machine's 48.3 GB together in run r25, with a swap file in place and no swap in use.

Each level is flat, and D1, C0 and E0 are separate cells rather than partitions of A0, so flat timing across a hierarchy does not apply. runs/levels.rst, section 6, gives each open item in full.

## 4 Release

Release 1.5 is commit fbcb0af, which adds its record, runs/release.rst, and it is the latest release. Its run r25 is `make signoff` on a fresh clone of commit 4b9d735 in an empty build folder and gave `SIGNOFF PASS` for `iasi_scr`, `iasi_scr_b0`, `iasi_scr_d1`, `iasi_scr_c0` and `iasi_scr_e0`, and `signoff run --release` passes on each level's final database of that run. A0's and B0's final databases are release 1.2's files and D1's and C0's release 1.4's (`make levels-unchanged`). Release 1.4 (commit 95eef10, runs/release_1.4.rst) carried A0, B0, D1 and C0, and the earlier releases are listed in runs/levels.rst, section 7.

Each level's hand-off views are the GDS, LEF, netlist, SPEF of the slow and fast corners, the SDC of modes `func` and `shift` and one Liberty view a corner. The Iasi-SCR integration notes (doc/integration.rst) say what the parent does with each.

## 5 Use

The project needs the `signoff` command installed on the machine, with OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE`) and Python 3 with pytest. Table 2 lists the main commands.

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: the model check, the four-state reset run, `signoff` function checks of A0 and B0, and the flow of A0, D1 and C0 to detailed placement with `signoff run --early`, the floorplan checks, C0's lockstep and drop-in checks, E0's short lockstep run against C0, and the failing cases of these checks |
| `make signoff` | every level rebuilt to GDS and its views, `signoff run` in full and the project's own checks of each final database |
| `make place`, `make cts`, `make route`, `make final`, `make views` | A0 to a stage, restarting from the first stage whose inputs changed |
| `make b0`, `make views-b0`, `make signoff-b0` | B0's ECO on A0's final database, its views and its sign-off |
| `make d1-place`, `make d1-final`, `make views-d1`, `make signoff-d1-all` | D1 in build/d1 to a stage, its views, and its sign-off with its own checks |
| `make c0-place`, `make c0-final`, `make views-c0`, `make signoff-c0-all`, `make c0-flood` | C0 in build/c0 to a stage, its views, its sign-off with its own checks, and the SYN-flood power and IR run |
| `make e0-place`, `make e0-final`, `make views-e0`, `make signoff-e0-all`, `make e0-flood`, `make e0-families` | E0 in build/e0 to a stage, its views, its sign-off with its own checks, the SYN-flood power and IR run at 769.2 ps, and the failing endpoints by path family |
| `make levels-unchanged`, `make compare-layers`, `make handoff-names` | checks across levels: A0's and B0's databases against release 1.2's, D1's and C0's against release 1.4's and E0's against release 1.5's, the layer comparison of A0 and B0, and distinct hand-off names |

`THREADS` (default 8) pins the thread count of A0's and B0's tools, and D1's, C0's and E0's stages run at six threads whatever it is. runs/levels.rst, section 8, lists every target.
