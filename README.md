# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![placed block of run 019](runs/images/019-placement.png)

The block is **not signed off**. The latest whole sign-off ran on run 017 (`make signoff` at commit 32bc9e3, on the build of commits f7623b6 and 8901312) and ended **SIGNOFF FAIL**: 24 checks pass, and clocks (port skew and clock slew) and the die-area goal fail, while ir (VDD 2.41%) and slack (hold -5.3 ps at FF) stay open (runs/017-signoff.txt, figures in runs/signoff.csv). The own checks of that run pass.

Run 019 rebuilds the block from the same RTL less the unread channel registers of pucch_chol, with the clock tree, the memory clocks, the floorplan and the power grid changed at the causes of those misses (runs/019-clock-tree-and-grid.rst). It is not yet signed off. Its tree puts the registers at 339.3 to 466.5 ps at SS (run 017: 454.6 to 693.0 ps), the memories 41 to 55 ps ahead of the mean register clock, and the port registers within -6.4 to +13.6 ps of it, on placement parasitics. Repair then needed 2,490 hold buffers (run 017: 10,148), and global routing ended with no overflow, setup +11.8 ps and hold +10.0 ps at FF on the flow's estimates. Detailed routing converged to no violations in seven iterations (1 h 23 min on 8 threads, 47.5 GB peak), and the ECO stage's extraction gives setup +27.8 ps at SS and hold -3.8 ps at FF after 23 swaps, on paths from ingress's input registers, which the port taps clock early, into the ingress FIFO (runs/019-clock-tree-and-grid.rst). On the extracted wires the registers' clock arrives at 303.5 to 423.7 ps at SS (mean 362.5 ps) and the memories' 28 to 50 ps ahead of the mean, but the port taps overshoot: ingress.port_beat[25] arrives 44.1 ps early, 3 ps inside sign-off's limit before derating. Views, the own checks and sign-off were not run on run 019.

## Targets and results

Sign-off figures come from run 017's whole sign-off (runs/017-signoff.txt, commit 32bc9e3) unless a run is named. Flow figures of run 019 are the flow's own, at SS, 0.63 V, 100 C with 5% OCV and 28 ps of setup uncertainty, hold at FF, on placement or global-route parasitics where the stage says so.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, TT and FF, both modes | 941 ps (10 ns in shift), slack at least 0 | sign-off passes every corner and mode (flow: +7.1 ps at SS); run 019 +27.8 ps at SS on the flow's extraction after the ECO | 017 sign-off; 019 | 32bc9e3; 846d57f |
| Hold at SS, TT and FF, both modes | slack at least 0 | sign-off -5.3 ps at FF on 18 of 44,303 endpoints into the covariance memory, TT and SS pass; run 019 -3.8 ps at FF on the flow's extraction after 23 swaps, ingress.port_beat to ingress.fifo_beat | 017 sign-off; 019 | 32bc9e3; 846d57f |
| Hold buffers | a small fraction of run 017's | 10,148 on 4,273 endpoints in run 017; 2,490 (2,128 after the tree, 362 at global route) in run 019 | 017; 019 | 846d57f |
| Port registers against the mean register clock | within 47.05 ps at every corner | sign-off 58.8 ps at SS (25 of 145), 51.5 ps at TT, 47.5 ps at FF; run 019 -44.1 to +13.5 ps at SS on the flow's extraction (-6.4 to +13.6 ps on placement parasitics after the tree) | 017 sign-off; 019 | 32bc9e3; 846d57f |
| Clock insertion | about 300 ps planned | run 017 454.6 to 693.0 ps at SS, memories latest; run 019 303.5 to 423.7 ps at the registers (mean 362.5 ps) and 312.3 to 334.4 ps at the memories at SS on the flow's extraction (6_final_clock_groups.txt) | 017; 019 | 846d57f |
| Clock slew | 60 ps at TT | sign-off 16 of 21,686 clock pins over, up to 159.6 ps (ingress.entry_status[0]) | 017 sign-off | 32bc9e3 |
| Static IR drop | 2% per rail | sign-off VDD 2.41% (16.9 mV at clkbuf_1_0__f_regs.gate.gated_clk, west channel), VSS passes | 017 sign-off | 32bc9e3 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | sign-off electrical passes (13 of 13) | 017 sign-off | 32bc9e3 |
| Placed WNS, ideal clock | within 5% of 941 ps (-47 ps) | missed: -60.9 ps, TNS -636.5 ps, combine.scrambling_context[1] to combine.running1[48]; the first build of run 019, whose clk pin sat 12 nm to the west, placed at -26.7 ps, and run 017 at -41.4 ps | 019 | 846d57f |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32 | 017 sign-off bench, CI | 32bc9e3 |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | 017 sign-off bench, CI | 32bc9e3 |
| Cells | about 50,000 planned, at most 150,000 by the locked size | 118,362 in synthesis (111,340 logic, 21,170 flops) | 019 | 846d57f |
| Outline | 1.4:1, 46% starting utilization, die area 58,630 to 58,650 um² | die 286.524 x 204.660 um (58,640 um²), 45.49% at the floorplan; run 017's sign-off failed the die-area goal at 58,795 um² | 019; 017 sign-off | 846d57f |
| Global-route overflow | 0 | 0 | 019 | 846d57f |
| Detailed routing | no violations, well inside the machine's 48 GB | 0 after seven iterations, 1 h 23 min on 8 threads, but 47.5 GB peak (run 017: eight iterations, 12 threads, 47.6 GB) | 019 | 846d57f |
| Signal layers, SLVT share | M1 to M7, at most 35% SLVT | M2 to M7, SLVT 7.2% of cells in synthesis (run 019); check-final passes (run 017) | 019; 017 | 846d57f |
| Scan | eight chains within 5% | 8 chains, all eight shift without mismatch on the final netlist | 017 check-final, scan-shift | 32bc9e3 |
| Reset | no control output unknown after reset | 0 unknown samples on the synthesized netlist | 017 xprop | 32bc9e3 |
| Gate simulation, equivalence | every bench run on the netlists; RTL, synthesized and final netlists equal | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 | 017 sign-off | 32bc9e3 |
| DRC, LVS | no marker beyond a stock block's; clean | drc 3 of 3, lvs 7 of 7 | 017 sign-off | 32bc9e3 |
| Idle power | at most 15% of full load at TT | idle 3.322 mW, full load 66.049 mW of standard cells, 5.0% (runs/power-017.txt); sign-off power passes (123.9 mW with the macros) | 017 | 32bc9e3 |
| CI | about 20 minutes | `.ci/run` in a clean clone with an empty HOME: 729 s on six cores (2d53c06), and 1,382 s on three cores with three threads beside detailed routing (e969362), both passing | rehearsals | 2d53c06, e969362 |

## Status

RTL freeze: the RTL was frozen at commit 5554947. Each change since has its reason from a report: pucch_regs keeps the first beat of a configuration packet in first_hold (commit 21fa299, run 011's placement), the register names pair with the netlist (commit c542d31, runs/015), controls with many loads have kept copies (commit f7623b6, runs/017), pucch_chol's channel registers, which no unit read, are removed (commit eeb3874, survivor 102), and the finer clock gates take the free clock so that every gated register is one gate below the root (commit 3f09585, run 017's tree). The interface is unchanged, and the outline is the one fixed at RTL freeze: a die of 286.524 x 204.660 um (58,640 um²) with a core of 282.204 x 200.340 um.

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1, the top-level bench (ten runs, bit-exact against the model, with the DMRS handshake checks of `make sim`), mutants and coverage on the RTL (both in CI), the constraints of both modes, the flow from synthesis to a routed database without router violations (run 017), fill, GDS and the hand-off views, and on run 017's whole sign-off the checks lock, size, design, bench, structure, coverage, placement, equiv, mutants, gatesim, lvs, grid, rtl, drc, power, electrical, parasitics, corners, crossings, exceptions, constrained, sdc, macros and routing. The own checks passed on run 017: floorplan and scan targets, scan shift through all eight chains, the four-state reset simulation and the own power check (5.0% of full load).

Open, every sign-off miss being listed in signoff/pending:
- No sign-off has run on run 019. Its figures above are the flow's own.
- Port skew (run 017: 58.8 ps at SS against 47.05 ps) and clock slew at TT (run 017: 159.6 ps against 60 ps). Run 019's tree addresses both; sign-off's clocks check must confirm them on its routed wires.
- Hold at FF: -5.3 ps on 18 endpoints into the covariance memory (run 017's sign-off). Run 019 clocks the memories ahead of the registers, and those paths now pass on the flow's extraction, but ingress's input registers, which the port taps clock early, miss by up to -3.8 ps into the ingress FIFO after the swap ECO.
- Detailed routing peaks at 47.5 GB of the machine's 48 GB on 8 threads, so nothing can run beside it.
- Static IR drop: VDD 2.41% (run 017). Run 019's M5 straps at 5.4 um are not yet measured by sign-off.
- Die area: run 017's 58,795 um² fails the goal; run 019 has the fixed 58,640 um² and is not yet signed off.
- Placed WNS: run 019 placed at -60.9 ps against the goal of -47 ps on the fanout of combine's scrambling context, which needs kept copies in the RTL.
- Port skew on run 019's extracted wires reaches -44.1 ps (ingress.port_beat[25]), because the port taps were timed on placement parasitics; the same early clock costs the hold into the ingress FIFO.
- Clock skew between communicating sinks: sched's ungated registers reach 411.6 ps on the extracted wires, 49 ps after the mean, and the ingress FIFO registers behind their entry gates about 60 ps after the port registers at FF.
- The design is about 2.4 times the planned 50,000 cells (runs/002).
- Five drawn mutants survive on the current RTL (CI rehearsal of e969362), which the bars allow. Four are worked out in doc/verification.rst: the normalizer's high limit, the clock gates' test enable, the egress status queue's full flag and ingress's pilot_symbol load. The fifth, survivor 12, forces the sign that picks the saturation limit of a channel part in pucch_chol's loader. `test=registers` now ends with an allocation whose estimate sum reaches 2^18, which that mutant fails in `make sim` on a mutated copy of the RTL. Sign-off's mutant check on commit 6f3d3e1 still reports survivor 12, so its run of the mutant does not reach that allocation or does not see the difference, and why is open.
- Release 1.0 waits for closure.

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
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, `make sim` (the bench with its checks inside ingress), the flow through global placement with its checks, early sign-off on the placed database, and the floorplan check |
| `make views` | Every stage from synthesis to the routed database, GDS and the hand-off views in build/flow/views (`make view-database`, `view-netlist`, `view-lef`, `view-liberty`, `view-spef`, `view-sdc` and `view-gds` build one kind); `make check-views` reads them back; `make final-image` draws the routed signal layers |
| `make signoff` | `make views`, then the whole sign-off with `--record` in the background while the own checks run (check-final, scan-shift, xprop, power, own-cases); the sign-off log is printed at the end |
| `make cases` | Regenerates tests/cases from the model |
| `make sim` | Builds the bench with Verilator and runs every case |

Stages: synth, floorplan, pdn, global_place, place, cts, scan, repair, groute, route, eco, final, views. Each saves its database in build/flow and reruns only when the content of its inputs changes.
