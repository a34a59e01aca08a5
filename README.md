# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![routed block of run 020](runs/images/020-routed.png)

The block is **not signed off**. The latest whole sign-off ran on run 020, the swap ECO of commit 679b20e on run 019's routed database (`make signoff` at 679b20e, runs/020-port-taps-and-signoff.rst), and ended **SIGNOFF FAIL** on one item: 15 of 21,170 register clock pins exceed the 60 ps clock slew limit at TT, up to 83.8 ps at chest.pushed. Every other check passes, setup (+27.8 ps at SS), hold at every corner (+3.2 ps at FF), port skew, static IR drop (VDD 1.59%, VSS 1.32%) and the die-area goal among them. The own checks of that run pass.

The ECO stage now splits the clock nets of those pins (run 021, runs/021-clock-slew-eco.rst), but its incremental detailed route, which reworks the whole block, stopped three times on pins of untouched nets without an access point (DRT-1231), and the run was stopped without a final database. Main also carries an RTL change made after run 020's build for the placed goal (commit d1dbe5d), so a clean rebuild of main, its whole sign-off and the release are the next steps.

## Targets and results

Figures come from run 020's whole sign-off (`make signoff` at commit 679b20e, figures in runs/signoff.csv) and its own checks, unless another run is named. Run 020's build was made by make over three commits: synthesis at 2d53c06, floorplan to detailed routing at 846d57f and the ECO and final stages at 679b20e. Timing is at SS, 0.63 V, 100 C with 5% OCV and 28 ps of setup uncertainty, and hold at FF with 8 ps.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, TT and FF, both modes | 941 ps (10 ns in shift), slack at least 0 | passes every corner and mode, +27.8 ps | 020 sign-off | 679b20e |
| Hold at SS, TT and FF, both modes | slack at least 0 | passes every corner and mode, +3.2 ps at FF | 020 sign-off | 679b20e |
| Hold buffers | a small fraction of run 017's 10,148 | 2,490 (2,128 after the tree, 362 at global route), then 71 Vt swaps in the ECO | 019, 020 | 846d57f, 679b20e |
| Port registers against the mean register clock | within 47.05 ps at every corner | passes; -15.9 to +14.1 ps at SS, -9.3 to +14.6 at TT, -8.5 to +14.7 at FF (`make clock-insertion`) | 020 sign-off | 679b20e |
| Clock insertion | about 300 ps planned | mean register arrival 336.8 ps at SS (281.3 to 394.0), 254.6 at TT, 208.9 at FF; memories 23 to 43 ps ahead of the mean at SS | 020 | 679b20e |
| Clock slew | 60 ps at TT | **missed**: 15 of 21,170 register clock pins over, up to 83.8 ps (chest.pushed on a trunk net, combine.soft_values[349] at 72.3 ps, sinks of four leaves of regs' context gates at 60 to 66.5 ps) | 020 sign-off | 679b20e |
| Static IR drop | 2% per rail | VDD 1.59% (11.2 mV), VSS 1.32% (9.2 mV), both at the covariance memory's supply pins | 020 sign-off | 679b20e |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | electrical passes (13 of 13) | 020 sign-off | 679b20e |
| Placed WNS, ideal clock | within 5% of 941 ps (-47 ps) | run 019 missed at -60.9 ps on combine's scrambling context; main's RTL places at -1.8 ps (TNS -1.8 ps) on 4 threads, not yet built past placement | 019; placement trial | 846d57f; d1dbe5d |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32 | 020 sign-off bench, CI | 679b20e |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | 020 sign-off bench, CI | 679b20e |
| Cells | about 50,000 planned, at most 150,000 by the locked size | 118,362 in synthesis (111,340 logic, 21,170 flops); main's RTL 118,586 | 020; placement trial | 2d53c06; d1dbe5d |
| Outline | 1.4:1, 46% starting utilization, die area 58,630 to 58,650 um² | die 286.524 x 204.660 um (58,640 um²), 45.49% at the floorplan; the goal passes | 020 sign-off | 679b20e |
| Global-route overflow | 0 | 0 | 019 | 846d57f |
| Detailed routing | no violations, well inside the machine's 48 GB | 0 after seven iterations, 1 h 23 min on 8 threads, but 47.5 GB peak; the clock slew ECO's route peaked at about 48 GB with 3 GB of swap | 019; 021 | 846d57f; 2b1b901 |
| Signal layers, SLVT share | M1 to M7, at most 35% SLVT | M2 to M7 (routing passes), SLVT 3.1% of cells (check-final) | 020 | 679b20e |
| Scan | eight chains within 5% | 8 chains of 2,646 flops, all eight shift without mismatch on the final netlist | 020 check-final, scan-shift | 679b20e |
| Reset | no control output unknown after reset | 0 unknown samples in 620 cycles on the synthesized netlist | 020 xprop | 679b20e |
| Gate simulation, equivalence | every bench run on the netlists; RTL, synthesized and final netlists equal | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 | 020 sign-off | 679b20e |
| DRC, LVS | no marker beyond a stock block's; clean | drc 3 of 3, lvs 7 of 7 | 020 sign-off | 679b20e |
| Idle power | at most 15% of full load at TT | idle 3.542 mW, full load 62.125 mW of standard cells, 5.7%; with the macros at the specification's figures 102.1 mW (runs/power-020.txt); sign-off power passes (120.0 mW) | 020 | 679b20e |
| CI | about 20 minutes | `.ci/run` in a clean clone with an empty HOME: 614 s on the machine's 15 cores, passing | rehearsal | ef41674 |

## Status

RTL freeze: the RTL was frozen at commit 5554947. Each change since has its reason from a report: pucch_regs keeps the first beat of a configuration packet in first_hold (commit 21fa299, run 011's placement), the register names pair with the netlist (commit c542d31, runs/015), controls with many loads have kept copies (commit f7623b6, runs/017), pucch_chol's channel registers, which no unit read, are removed (commit eeb3874, survivor 102), the finer clock gates take the free clock so that every gated register is one gate below the root (commit 3f09585, run 017's tree), and pucch_regs registers combine's scrambling states while ingress keeps copies of pilot_valid (commits 1f01711 and a24c742, run 019's placement, merged at d1dbe5d and not yet built past placement). The interface is unchanged, and the outline is the one fixed at RTL freeze: a die of 286.524 x 204.660 um (58,640 um²) with a core of 282.204 x 200.340 um.

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1, the top-level bench (ten runs, bit-exact against the model, with the DMRS handshake and scrambling-state checks of `make sim`), mutants and coverage on the RTL (both in CI), the constraints of both modes, the flow from synthesis to a routed database without router violations, fill, GDS and the hand-off views, and on run 020's whole sign-off every check but clocks' slew item: lock, size, design, bench, structure, coverage, placement, equiv, mutants, gatesim, lvs, grid, rtl, drc, power, electrical, parasitics, corners, crossings, exceptions, constrained, sdc, macros, routing, slack, ir, goals and the port-skew items of clocks. The own checks passed on run 020: floorplan and scan targets, scan shift through all eight chains, the four-state reset simulation, the own power check (5.7% of full load) and check-views, each with its failing cases.

Open, every sign-off miss being listed in signoff/pending:
- Clock slew at TT: 15 pins up to 83.8 ps against 60 ps (run 020). The ECO stage splits those nets (run 021), but its detailed route stopped three times on DRT-1231 and the run was stopped, so after four tries the ECO now passes the database on without the split. The cause lies in the tree: a register hangs on a trunk net, another on a mid-level net, and leaves carry up to 30 sinks. The next rebuild should bound the leaves by load as well as by count and distance, and keep registers off the nets above the leaves.
- Main's RTL (d1dbe5d) differs from run 020's build by the placed-timing fixes, so the next step is a rebuild of main from a clean checkout, its whole sign-off, and release 1.0 once that passes.
- Detailed routing peaks at 47.5 GB of the machine's 48 GB on 8 threads, and the ECO's route reached about 48 GB with 3 GB of swap, so issue 12's memory item is not met.
- The registered scrambling states rest on combine loading them at least three cycles after its index changes. `make sim` checks every load, and a copy that lags by three cycles fails, while a copy that lags by two passes, so the design has no spare cycle there.
- Clock skew between communicating sinks: sched's ungated registers reach 411.6 ps on the extracted wires at SS, 49 ps after the mean, and hold is met with 3.2 ps to spare.
- The design is about 2.4 times the planned 50,000 cells (runs/002).
- Four drawn mutants survive on the current RTL, which the bars allow, each worked out in doc/verification.rst: the normalizer's high limit, the clock gates' test enable, the egress status queue's full flag and ingress's pilot_symbol load. Survivor 12 is now killed by `test=registers`, which saturates each of the loader's eight channel parts in turn.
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
| `make signoff` | `make views`, then the whole sign-off with `--record` in the background while the own checks run (check-final, scan-shift, xprop, power, clock-insertion, check-views, own-cases); the sign-off log is printed at the end |
| `make clock-insertion` | The clock arrival at the registers, the memories and the port registers at SS, TT and FF, one OpenROAD session a corner, for the integration notes |
| `make cases` | Regenerates tests/cases from the model |
| `make sim` | Builds the bench with Verilator and runs every case |

Stages: synth, floorplan, pdn, global_place, place, cts, scan, repair, groute, route, eco, final, views. Each saves its database in build/flow and reruns only when the content of its inputs changes.
