# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![placed block of run 017](runs/images/017-placement.png)

The block is **not signed off**. The latest whole sign-off ran on run 013 (commit 9747d99, and 58dc28b from detailed routing on), by `make signoff` in its clone with every stage up to date. It ended **SIGNOFF OPEN**: 24 checks pass, 6 are not applicable, and rtl, ir, slack and clocks fail only on items listed in signoff/pending (runs/013-signoff.txt, figures in runs/signoff.csv). The own checks of that run all pass.

Run 017 (commits c542d31 and f7623b6, 8901312 from the ECO on) takes into the RTL the register-name fixes of run 015 and copies of the controls with many loads, and meets the placed goal: WNS -41.4 ps and TNS -0.43 ns at SS, against -136.8 ps in runs 012 and 013. It routed with no violations, and the flow's extraction gives setup +7.1 ps at SS and hold -5.3 ps at FF (TNS -36.8 ps) after the new swap ECO (342 cells to RVT), on paths into the covariance memory. A sign-off run of rtl, equiv, gatesim, slack, clocks, ir and electrical on its final database passes rtl (every register pairs), equiv, gatesim (20 of 20) and electrical, and passes setup at every corner; hold misses only at FF, by 5.3 ps on 18 endpoints into the covariance memory. Its clocks and ir checks had not reported when this was written (runs/017-copies-and-register-names.rst). No whole sign-off has run on run 017. The picture shows its placement; its routed signal layers are in runs/images/017-routed.png.

## Targets and results

Figures come from run 013 (runs/013-grid-and-memory-clocks.rst) and its whole sign-off run (runs/013-signoff.txt), built from commits 9747d99 and 58dc28b, unless another run is named. Timing is at SS, 0.63 V, 100 C with 5% OCV and 28 ps of setup uncertainty, hold at FF, both on parasitics extracted from the routed wires by the flow (OpenRCX) unless the sign-off run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, setup | 941 ps, WNS at least 0 | +17.9 ps on the flow's extraction; sign-off passes setup at SS, TT and FF in both modes | runs/013 |
| Hold | WNS at least 0 at every corner | sign-off: -12.7 ps at FF on 77 of 44,107 endpoints (TNS -203 ps, combine.products.quadrature[21] to the scan input of regs.context_scrambling0[647]), alike in func and shift; TT and SS pass. Swaps to RVT cells took the flow's figure to -7.4 ps. Run 017 with the swap ECO: sign-off -5.3 ps at FF on 18 of 44,303 endpoints (TNS -36.8 ps, into the covariance memory), TT and SS pass | runs/013, runs/018, runs/017 |
| Shift mode, 10 ns | setup and hold at least 0 | +307.4 ps and +9.0 ps on the flow's extraction | runs/013 |
| Slew | 320 ps | no pin over the limit at any corner | sign-off electrical, run 013 |
| Port buffers | a buffer at each port that switches | every port that switches has one | sign-off electrical, run 013 |
| Placed WNS, ideal clock | within about 5% of 941 ps (-47 ps) | -41.4 ps, TNS -0.43 ns, no endpoint below -47 ps (worst chol.scale_fetch[6] to chol.scale_unit.value_im[20]); runs 012 and 013 -136.8 ps | runs/017 |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32 | sign-off bench, run 013; bench of run 017 |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | sign-off bench, run 013 |
| Cells | about 50,000 planned, at most 150,000 by the locked size | 120,761 in synthesis (113,476 logic) in run 017; 119,683 in synthesis and 130,270 routed in run 013 | runs/017, runs/013 |
| Outline | 1.4:1, 46% starting utilization | die 286.524 x 204.660 um, 45.95% | runs/013 |
| Global-route overflow | 0 | 0 | runs/013, runs/017 |
| Detailed routing | no violations | 0 after seven iterations (2 h 14 min on 10 threads) | runs/013 |
| Signal layers | M1 to M7 | M1 to M7 (M2 to M7 by setting) | runs/013 check-final |
| SLVT share | at most 35% of cells | 2.8% of routed cells | runs/013 check-final |
| Scan | eight chains within 5% | 8 chains of 2,698 and 2,699 flops, all eight shift without mismatch on the final netlist | runs/013 check-final, scan-shift |
| Reset | no control output unknown after reset | 0 unknown samples (synthesized netlist) | runs/013 xprop |
| Gate simulation | every bench run on the final netlist | 20 of 20 items pass | sign-off, run 013 |
| Equivalence | RTL, synthesized and final netlists | equiv passes (6 of 6); rtl passes on run 017's floorplan database (7 of 7) and fails on run 013's older RTL | sign-off, runs 013 and 017 |
| Clock slew | 60 ps at TT | 22 of 21,588 clock pins over, up to 93.5 ps (sched.record_read[0]) | sign-off clocks, run 013 |
| DRC | no marker | the deck passes on 122 of the die's 609 windows | sign-off drc, run 013 |
| LVS | clean | 7 of 7 items pass | sign-off lvs, run 013 |
| Static IR drop | 2% per rail | VDD 2.22% (15.5 mV at a clock leaf buffer between the west memories), VSS passes | sign-off ir, run 013 |
| Idle power | at most 15% of full load at TT | idle 3.31 mW, full load 66.09 mW of standard cells at TT, 5.0%; sign-off power passes (124.0 mW with the macros) | runs/013 power, sign-off power |

## Status

RTL freeze: the RTL was frozen at commit 5554947. Each change since has its reason from a report: pucch_regs keeps the first beat of a configuration packet in first_hold, loaded on in_first (commit 21fa299, run 011's placement missed by 91.7 ps through in_load); the register names pair with the netlist (commit c542d31, sign-off's rtl check on run 012, runs/015); and controls with many loads have kept copies, with pucch_regs' write strobes and queue tail changed to match (commit f7623b6, run 014's placement report, runs/017). The frozen RTL is therefore that of f7623b6. The interface is unchanged, and the outline that the 1.4:1 ratio and 46% starting utilization give is unchanged: a die of 286.524 x 204.660 um (58,640 um²) with a core of 282.204 x 200.340 um (56,536 um²).

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1, the top-level bench (ten runs, bit-exact against the model), mutants and coverage on the RTL (both in CI), the constraints of both modes, the placed timing goal (run 017), and the flow from synthesis to a routed database without router violations, fill, GDS and timing views. On run 013, sign-off passes setup at every corner, electrical, drc, lvs, equiv, gatesim, power, grid, routing, crossings, sdc, constrained, exceptions and placement, and the own checks pass: the floorplan and scan targets (23 of 23), scan shift through all eight chains, the four-state reset simulation, the own power check (5.0% of full load), and every damaged input of the own checks fails as it must.

Open, every sign-off miss found being listed in signoff/pending:
- Sign-off of run 013: SIGNOFF OPEN, with rtl, ir, slack (hold at FF) and clocks (slew at TT) open and every other check passed or not applicable (levels, faults, record, frozen, rebuilt, antenna).
- Hold at FF: -5.3 ps on 18 endpoints in run 017's sign-off, -12.7 ps on 77 endpoints in run 013's. The ECO stage now swaps cells on the missing paths to RVT (`ECO_REPAIR = 2`, runs/018), which took run 013's figure to -7.4 ps on the flow's extraction, and run 017's from -15.3 to -5.3 ps (342 swaps), leaving paths into the covariance memory with no cell to swap. The buffer ECO (`ECO_REPAIR = 1`) reroutes the whole block and needs about 45 GB with nothing else running (runs/016).
- No whole sign-off has run on run 017, the first routed build of the current RTL.
- Clock tree: insertion 454.6 to 693.0 ps at SS with the memories the latest sinks (run 017; run 013 449.6 to 684.2 ps), against the plan's 300 ps. Repair then puts about 10,000 hold buffers, mostly on memory inputs. Hanging the memory clock buffers earlier in the tree is the next step.
- Clock slew: 22 clock pins over 60 ps at TT, up to 93.5 ps, on leaves of gated clocks whose few sinks spread around the memories (sched.record_read[0]).
- IR drop: VDD 2.22% against 2%, at a clock leaf buffer in the channel between the two west memories.
- rtl: fails on run 013, whose RTL predates the fixes; passes on run 017's floorplan database. No routed build with the fixes has been signed off.
- The design is about 2.4 times the planned 50,000 cells (runs/002).
- Six drawn mutants survive on the RTL of f7623b6, which the bars allow (five on the RTL before it). Three are worked out in doc/verification.rst: the egress status queue's full flag, the clock gates' test enable, and the load copy of pucch_chol's channel registers, whose contents no port reads.

## Layout

```
doc/            specification, interface, integration notes, design review, verification plan
rtl/            SystemVerilog, one module per file
tb/             top-level testbench, models of the SRAM macros and the kit clock gate for simulation
model/          bit-exact reference model and the case generator
tests/cases/    generated bench inputs, and small netlists and scripts that the own checks must fail on
tests/unit/     unit benches
flow/           constraints and the Yosys and OpenROAD scripts, one per stage
scripts/        floorplan and scan target check, scan shift, four-state reset and power checks
signoff/        sign-off configuration, locked limits and pending items
runs/           run table and run records
```

## Use

The project needs GNU make, Python 3, Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, the flow through global placement with its checks, early sign-off on the placed database, and the floorplan check |
| `make views` | Every stage from synthesis to the routed database, GDS and the hand-off views in build/flow/views; `make final-image` draws the routed signal layers |
| `make signoff` | `make views`, then the whole sign-off with `--record` in the background while the own checks run (check-final, scan-shift, xprop, power, own-cases); the sign-off log is printed at the end |
| `make cases` | Regenerates tests/cases from the model |
| `make sim` | Builds the bench with Verilator and runs every case |

Stages: synth, floorplan, pdn, global_place, place, cts, scan, repair, groute, route, eco, final, views. Each saves its database in build/flow and reruns only when the content of its inputs changes.
