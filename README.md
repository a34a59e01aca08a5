# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![routed block of runs 028 and 029](runs/images/028-routed.png)

## Release 1.0.1

Release 1.0.1 is commit 04905d8, built by run 029: `make signoff` from a clean checkout into an empty build folder on the Makefile's 8 threads, 2 h 59 min wall time, every stage under 36 GB (detailed routing 30.7 GB, the largest), whole sign-off SIGNOFF PASS with 27 checks passed (runs/029-signoff.txt; lock was not applicable there, as the build's checkout had no locked copy beside it, and the release run compared it) and every own check passing (runs/029-release-build.rst). `signoff run signoff/pucch_rx.toml --release` on that build ended **SIGNOFF PASS with 29 checks passed**, lock and record among them, in 41 min (runs/029-release.txt). No sign-off miss is open; the open items below are the project's own.

The design is release 1.0's: the same RTL, constraints and floorplan, and the same final netlist and signal routes (run 028's netlist and SPEF compared with run 025's byte for byte; run 029 repeats run 028 figure for figure). What changed is the rails' V1 cuts and how detailed routing is run. A clean rebuild of release 1.0 was killed by the out-of-memory handler at 49.0 GB in detailed routing (run 026). The detailed router keeps every worker of a batch in memory until the batch ends, at 4 threads as at 8, and about 40% of that was the rails' 4.8 million V1 cuts, which each worker copies as fixed shapes of its area; glibc then kept what each batch freed (run 027, measured on copies of the global-routed database). The rails now have one V1 cut every 0.54 um (323,000 cuts) and detailed routing runs with jemalloc preloaded, which returns a batch's memory when it ends: the stage's peak fell from 48.9 GB (run 025) to 30.6 GB in run 028 and 30.7 GB in run 029, with the same routes.

| Release | Commit | Build run | Verdict of `--release` | What changed |
|---|---|---|---|---|
| 1.0.1 | 04905d8 | 029 (`make signoff` of 04905d8) | SIGNOFF PASS, 29 passed | rebuilds within the machine's memory: sparser rail cuts, jemalloc in detailed routing |
| 1.0 | 045e6c4 | 025 (`make signoff` of 69b6424) | SIGNOFF PASS, 29 passed | first release |

## Targets and results

Figures come from run 029's whole sign-off (`make signoff` at commit 04905d8, a clean rebuild from synthesis, figures in runs/signoff.csv, worst paths in runs/029-paths.txt) and its own checks, unless another run is named. Timing is at SS, 0.63 V, 100 C with 5% OCV and 28 ps of setup uncertainty, and hold also at TT and FF with 8 ps.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed and lock not applicable (runs/029-signoff.txt); lock passes in the release run (runs/029-release.txt) | 029 sign-off | 04905d8 |
| Setup at SS, TT and FF, both modes | 941 ps (10 ns in shift), slack at least 0 | passes every corner and mode, +14.5 ps at SS (chol.rsqrt_staged to chol.update_one_re_b[8]) | 029 sign-off | 04905d8 |
| Hold at SS, TT and FF, both modes | slack at least 0 | passes: +2.1 ps at FF (scan_in[1]), +8.8 at TT, +17.0 at SS (runs/029-paths.txt) | 029 sign-off | 04905d8 |
| Hold buffers | a small fraction of run 017's 10,148 | 3,400 (2,919 after the tree, 481 at global route), then 108 Vt swaps in the ECO | 029 | 04905d8 |
| Port registers against the mean register clock | within 47.05 ps at every corner | passes; at most 29.0 ps at SS, 19.9 at TT, 18.4 at FF | 029 sign-off | 04905d8 |
| Clock insertion | about 300 ps planned | mean register arrival 362.1 ps at SS (318.7 to 444.9), 274.5 at TT, 225.6 at FF; memories 34 to 47 ps ahead of the mean at SS (runs/029-clock-insertion.txt) | 029 | 04905d8 |
| Clock slew | 60 ps at TT | passes: 31.8 ps (run 020: 83.8 ps) | 029 sign-off | 04905d8 |
| Static IR drop | 2% per rail | VDD 1.596% (11.17 mV), VSS 1.319% (9.23 mV), both at the covariance memory's supply pins | 029 sign-off | 04905d8 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | passes: 0 ports without a buffer, 13 of 13 items | 029 sign-off | 04905d8 |
| Placed WNS, ideal clock | within 5% of 941 ps (-47 ps) | -1.8 ps (TNS -1.8 ps), on the reset gate path to m_axis_tvalid | 029 | 04905d8 |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32 | 029 sign-off bench, CI | 04905d8 |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | 029 sign-off bench, CI | 04905d8 |
| Cells | about 50,000 planned, at most 150,000 by the locked size | 118,586 in synthesis (111,558 logic, 21,297 flops), 122,423 routed | 029 | 04905d8 |
| Outline | 1.4:1, 46% starting utilization, die area 58,630 to 58,650 um² | die 286.524 x 204.660 um (58,640 um²); the goal passes | 029 sign-off | 04905d8 |
| Global-route overflow | 0 | 0 | 029 | 04905d8 |
| Detailed routing | no violations, well inside the machine's 48 GB | 0 violations, 66 min on 8 threads, peak 30.7 GB (release 1.0: 48.9 GB) | 029 | 04905d8 |
| Peak memory of every stage of `make signoff` | at most 36 GB at the Makefile's 8 threads | passes: detailed routing 30.7 GB, the sign-off run's largest process 15.5 GB, every other stage at most 4.7 GB (runs/029-resources.txt) | 029 | 04905d8 |
| Wall time of `make signoff` from a clean checkout | at most about 5 h | 2 h 59 min (release 1.0: 3 h 20 min) | 029 | 04905d8 |
| Signal layers, SLVT share | M1 to M7, at most 35% SLVT | M2 to M7 (routing passes), SLVT 3.1% of cells (check-final) | 029 | 04905d8 |
| Scan | eight chains within 5% | 8 chains of 2,661 and 2,662 flops, all eight shift without mismatch on the final netlist | 029 check-final, scan-shift | 04905d8 |
| Reset | no control output unknown after reset | 0 unknown samples in 620 cycles on the synthesized netlist | 029 xprop | 04905d8 |
| Gate simulation, equivalence | every bench run on the netlists; RTL, synthesized and final netlists equal | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 | 029 sign-off | 04905d8 |
| DRC, LVS | no marker beyond a stock block's; clean | drc 3 of 3, lvs 7 of 7 | 029 sign-off | 04905d8 |
| Idle power | at most 15% of full load at TT | idle 3.841 mW, full load 66.147 mW of standard cells, 5.8% (runs/power-029.txt); sign-off power passes (124.06 mW) | 029 | 04905d8 |
| CI | about 20 minutes | `.ci/run` in a clean clone with an empty HOME: 612 s on 6 of the machine's 15 cores, beside run 029's early stages, passing | rehearsal | 04905d8 |

## Status

RTL freeze: the RTL was frozen at commit 5554947. Each change since has its reason from a report: pucch_regs keeps the first beat of a configuration packet in first_hold (commit 21fa299, run 011's placement), the register names pair with the netlist (commit c542d31, runs/015), controls with many loads have kept copies (commit f7623b6, runs/017), pucch_chol's channel registers, which no unit read, are removed (commit eeb3874, survivor 102), the finer clock gates take the free clock so that every gated register is one gate below the root (commit 3f09585, run 017's tree), and pucch_regs registers combine's scrambling states while ingress keeps copies of pilot_valid (commits 1f01711 and a24c742, run 019's placement, merged at d1dbe5d and first built in run 022). The interface is unchanged, and the outline is the one fixed at RTL freeze: a die of 286.524 x 204.660 um (58,640 um²) with a core of 282.204 x 200.340 um.

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1, the top-level bench (ten runs, bit-exact against the model, with the DMRS handshake and scrambling-state checks of `make sim`), mutants and coverage on the RTL (both in CI), the constraints of both modes, the flow from synthesis to a routed database without router violations, fill, GDS and the hand-off views, and run 029's whole sign-off, every check passing: lock (in the release run), size, design, bench, structure, coverage, placement, equiv, mutants, gatesim, lvs, grid, rtl, drc, power, parasitics, corners, crossings, exceptions, constrained, sdc, macros, routing, ir, goals, clocks, electrical and slack (frozen, antenna, rebuilt, levels, faults and record have nothing to judge in that run; runs/signoff.csv is its record, equal to runs 024, 025 and 028's). The rebuild's memory: every stage of `make signoff` stays under 36 GB on 8 threads (runs 028 and 029). The own checks passed on run 029: floorplan and scan targets (check-final 23 of 23), scan shift through all eight chains, the four-state reset simulation, the own power check (5.8% of full load), clock insertion at SS, TT and FF, and check-views, each with its failing cases. signoff/pending is empty.

Open:
- The rebuild fits in the machine's memory (closed above), but its margin rests on the router's batches: detailed routing peaks at 30.7 GB (run 029), the sign-off run at 15.5 GB and every other stage under 5 GB, of the machine's 48 GB. A clean rebuild of release 1.0 was killed at 49.0 GB (run 026); the cause and the fix are in runs/027 and above. The router still keeps each batch of workers until the batch ends, and the last batch of iteration 0 is the largest, so a denser design or a slower allocator would grow again toward that peak; `make route-memory` repeats the measurement. Two builds still should not share the machine during detailed routing.
- A buffer added on the routed database cannot be routed on this block: the ECO's incremental detailed route reworks the whole die (about 18 min an iteration, 47 GB), its violations do not fall (525, then 524 in run 023), and it stops on DRT-1231 at pins of untouched nets (runs 021 and 023). Why those pins lose their access points was not found. The flow therefore fixes such cases before routing, and the routed ECO is limited to threshold-voltage swaps.
- The registered scrambling states rest on combine loading them at least three cycles after its index changes. `make sim` checks every load, and a copy that lags by three cycles fails, while a copy that lags by two passes, so the design has no spare cycle there.
- Clock skew between communicating sinks: the registers span 318.7 to 444.9 ps at SS around a mean of 362.1 ps (run 029), above the aim of about 60 ps between communicating sinks, and 3,400 hold buffers were needed (2,490 in run 019, 10,148 in run 017).
- The design is about 2.4 times the planned 50,000 cells (runs/002).
- Four drawn mutants survive on the current RTL, which the bars allow, each worked out in doc/verification.rst: the normalizer's high limit, the clock gates' test enable, the egress status queue's full flag and ingress's pilot_symbol load.

## Layout

```
doc/            specification, interface, integration notes, design review, verification plan
rtl/            SystemVerilog, one module per file
tb/             top-level testbench, models of the SRAM macros and the kit clock gate for simulation
model/          bit-exact reference model and the case generator
tests/cases/    generated bench inputs, and small netlists and scripts that the own checks must fail on
tests/unit/     unit benches
flow/           constraints and the Yosys and OpenROAD scripts, one per stage
scripts/        floorplan and scan target check, scan shift, four-state reset and power checks, clock insertion, pin table, sign-off excerpt, memory probes
signoff/        sign-off configuration, locked limits and pending items
runs/           run table and run records
```

## Use

The project needs GNU make, Python 3, Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Debian's libjemalloc2 (preloaded for detailed routing), gcc for the memory probes, GNU time, and the `signoff` command, which is the project's sign-off. `make signoff` needs about 31 GB of memory at its peak and about 3 h on 8 threads.

| Command | Does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, `make sim` (the bench with its checks inside ingress), the flow through global placement with its checks, early sign-off on the placed database, the floorplan check and the cases of the sign-off excerpt script |
| `make views` | Every stage from synthesis to the routed database, GDS and the hand-off views in build/flow/views (`make view-database`, `view-netlist`, `view-lef`, `view-liberty`, `view-spef`, `view-sdc` and `view-gds` build one kind); `make check-views` reads them back; `make final-image` draws the routed signal layers |
| `make signoff` | `make views`, then the whole sign-off with `--record` in the background while the own checks run (check-final, scan-shift, xprop, power, clock-insertion, check-views, own-cases); the sign-off log is printed at the end |
| `make clock-insertion` | The clock arrival at the registers, the memories and the port registers at SS, TT and FF, one OpenROAD session a corner, for the integration notes |
| `python3 scripts/signoff_excerpt.py build/signoff/pucch_rx` | Prints the worst setup and hold paths of each mode and corner and the worst IR drop instance of each rail from a sign-off run's reports, for the run records (its failing cases: tests/cases/excerpt/run.sh, in `make own-cases`) |
| `make route-memory` | Detailed routing of a copy of build/flow/5_groute.odb with the memory probes of scripts/memory preloaded (MEMORY_MALLOC=jemalloc or glibc, MEMORY_THREADS, MEMORY_ITERATIONS), for the memory traces of runs/027 |
| `make cases` | Regenerates tests/cases from the model |
| `make sim` | Builds the bench with Verilator and runs every case |

Stages: synth, floorplan, pdn, global_place, place, cts, scan, repair, groute, route, eco, final, views. Each saves its database in build/flow and reruns only when the content of its inputs changes.
