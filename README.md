# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![routed block of run 030, which runs 031 and 032 reproduced byte for byte](runs/images/030-routed.png)

## Release 1.1.2

Release 1.1.2 is commit 47a1a3b, built by run 032: `make signoff` from a clean checkout into an empty build folder on the Makefile's 8 threads, 3 h 16 min wall time, every stage under 36 GB (detailed routing 30.9 GB, the largest), whole sign-off SIGNOFF PASS with 27 checks passed (lock not applicable there, since the clean checkout had no lock folder beside it; runs/032-signoff.txt), and every own check passing (runs/032-release-build.rst). `signoff run signoff/pucch_rx.toml --release` on that build ended **SIGNOFF PASS with 29 checks passed**, lock and record among them, in 49 min (runs/032-release.txt). No sign-off miss is open; the open items below are the project's own.

Release 1.1.2 changes no RTL and no layout step, and its build repeats release 1.1.1's figures and picture. The bench has a twelfth run, `test=backlog`, in which allocations follow a backlog in front of the search while combining's last record waits in its output register with combining idle, and `make faults` (in CI) shows that this run fails when combining's clock gate closes on that record: a `busy` term of pucch_combine that reads `&& soft_valid` for `|| soft_valid` passed every earlier run.

| Release | Commit | Build run | Verdict of `--release` | What changed |
|---|---|---|---|---|
| 1.1.2 | 47a1a3b | 032 (`make signoff` of 47a1a3b) | SIGNOFF PASS, 29 passed | bench run backlog and `make faults`: a combining clock gate that closes on a waiting record fails CI |
| 1.1.1 | 6954e65 | 031 (`make signoff` of 6954e65) | SIGNOFF PASS, 29 passed | CI holds the scan settings; documents state the block's rates and error rules, estimates and DRC coverage |
| 1.1 | d0be06e | 030 (`make signoff` of d0be06e) | SIGNOFF PASS, 29 passed | combining waits for the last data RE of each PRB-hop; bench run pauses |
| 1.0.1 | 04905d8 | 029 (`make signoff` of 04905d8) | SIGNOFF PASS, 29 passed | rebuilds within the machine's memory: sparser rail cuts, jemalloc in detailed routing |
| 1.0 | 045e6c4 | 025 (`make signoff` of 69b6424) | SIGNOFF PASS, 29 passed | first release |

## Targets and results

Figures come from run 032's whole sign-off (`make signoff` at commit 47a1a3b, a clean rebuild from synthesis, figures in runs/signoff.csv, worst paths in runs/032-paths.txt), which repeated the figures of runs 030 and 031 exactly, and its own checks, unless another run is named. Timing is at SS, 0.63 V, 100 C with 5% OCV and 28 ps of setup uncertainty, and hold also at TT and FF with 8 ps.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, lock not applicable in the clean checkout (runs/032-signoff.txt); SIGNOFF PASS, 29 passed in the release run, lock among them (runs/032-release.txt) | 032 sign-off | 47a1a3b |
| Function | every bench run bit-exact against the model | 12 of 12 runs pass on the RTL, `test=pauses` and `test=backlog` among them; gatesim 24 of 24 on the netlists; `make faults`: `test=backlog` fails on the combining clock-gate fault, and passes on the unchanged copy | 032 sign-off and own-cases, CI | 47a1a3b |
| Setup at SS, TT and FF, both modes | 941 ps (10 ns in shift), slack at least 0 | passes every corner and mode, +33.3 ps at SS (m_axis_tready to egress.out_gate); slacks of paths into and out of the memories are estimates (typical-only views, derated by 10%), the worst at a memory input +53.1 ps at SS (estimate memory, sign-off's endpoint table) | 032 sign-off | 47a1a3b |
| Hold at SS, TT and FF, both modes | slack at least 0 | passes: +5.0 ps at FF (search.current_tag[7] to regs.context_scrambling0[282]), +13.8 at TT, +20.4 at SS (runs/032-paths.txt); slacks of paths into and out of the memories are estimates (typical-only views, derated by 10%), the worst at a memory input +8.1 ps at FF (covariance memory, sign-off's endpoint table) | 032 sign-off | 47a1a3b |
| Hold buffers | a small fraction of run 017's 10,148 | 4,145 (3,838 after the tree, 307 at global route), then 6 Vt swaps in the ECO | 032 | 47a1a3b |
| Port registers against the mean register clock | within 47.05 ps at every corner | passes; at most 37.3 ps at SS, 25.1 at TT, 22.3 at FF | 032 sign-off | 47a1a3b |
| Clock insertion | about 300 ps planned | mean register arrival 370.8 ps at SS (319.5 to 467.1), 280.3 at TT, 230.1 at FF; memories 37 to 58 ps ahead of the mean at SS (runs/032-clock-insertion.txt) | 032 | 47a1a3b |
| Clock slew | 60 ps at TT | passes: 35.5 ps (run 020: 83.8 ps) | 032 sign-off | 47a1a3b |
| Static IR drop | 2% per rail | VDD 1.601% (11.21 mV), VSS 1.322% (9.26 mV), both at the covariance memory's supply pins | 032 sign-off | 47a1a3b |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | passes: 0 ports without a buffer, 13 of 13 items | 032 sign-off | 47a1a3b |
| Placed WNS, ideal clock | within 5% of 941 ps (-47 ps) | -39.5 ps (TNS -173.9 ps), regs.in_first_word[0] into the descriptor queue | 032 | 47a1a3b |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32 | 032 sign-off bench, CI | 47a1a3b |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | 032 sign-off bench, CI | 47a1a3b |
| Cells | about 50,000 planned, at most 150,000 by the locked size | 118,648 in synthesis (111,622 logic, 21,306 flops), 123,192 routed | 032 | 47a1a3b |
| Outline | 1.4:1, 46% starting utilization, die area 58,630 to 58,650 um² | die 286.524 x 204.660 um (58,640 um²); the goal passes | 032 sign-off | 47a1a3b |
| Global-route overflow | 0 | 0 | 032 | 47a1a3b |
| Detailed routing | no violations, well inside the machine's 48 GB | 0 violations, 67 min on 8 threads, peak 30.9 GB (release 1.0: 48.9 GB) | 032 | 47a1a3b |
| Peak memory of every stage of `make signoff` | at most 36 GB at the Makefile's 8 threads | passes: detailed routing 30.9 GB, the sign-off run's largest process 13.0 GB, every other stage at most 4.6 GB (runs/032-resources.txt) | 032 | 47a1a3b |
| Wall time of `make signoff` from a clean checkout | at most about 5 h | 3 h 16 min, its first 14 minutes beside a CI rehearsal (release 1.1.1: 2 h 34 min, release 1.1: 3 h 25 min) | 032 | 47a1a3b |
| Signal layers, SLVT share | M1 to M7, at most 35% SLVT | M2 to M7 (routing passes), SLVT 3.1% of cells (check-final) | 032 | 47a1a3b |
| Scan | eight chains within 5% | 8 chains of 2,663 flops, all eight shift without mismatch on the final netlist | 032 check-final, scan-shift | 47a1a3b |
| Reset | no control output unknown after reset | 0 unknown samples in 620 cycles on the synthesized netlist | 032 xprop | 47a1a3b |
| Gate simulation, equivalence | every bench run on the netlists; RTL, synthesized and final netlists equal | gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 | 032 sign-off | 47a1a3b |
| DRC, LVS | no marker beyond a stock block's; clean | drc 3 of 3 on 122 of the die's 609 windows, the fifth that sign-off's deck checks on a die of this size (the same windows in every recorded run); lvs 7 of 7 | 032 sign-off | 47a1a3b |
| Idle power | at most 15% of full load at TT | idle 3.829 mW, full load 66.291 mW of standard cells, 5.8% (runs/power-032.txt); sign-off power passes (124.13 mW) | 032 | 47a1a3b |
| CI | about 20 minutes | `.ci/run` in a clean clone with an empty HOME: 13 min 48 s on 6 of the machine's 15 cores, beside run 032's early stages, passing | rehearsal | 47a1a3b |

## Status

RTL freeze: the RTL was frozen at commit 5554947. Each change since has its reason from a report: pucch_regs keeps the first beat of a configuration packet in first_hold (commit 21fa299, run 011's placement), the register names pair with the netlist (commit c542d31, runs/015), controls with many loads have kept copies (commit f7623b6, runs/017), pucch_chol's channel registers, which no unit read, are removed (commit eeb3874, survivor 102), the finer clock gates take the free clock so that every gated register is one gate below the root (commit 3f09585, run 017's tree), and pucch_regs registers combine's scrambling states while ingress keeps copies of pilot_valid (commits 1f01711 and a24c742, run 019's placement, merged at d1dbe5d and first built in run 022), and combining fetches a PRB-hop's weights only once ingress has written the hop's last data RE, so that a pause of the source cannot let it read a bank word before its write (commit d0be06e, bench run pauses, first built in run 030). The interface is unchanged, and the outline is the one fixed at RTL freeze: a die of 286.524 x 204.660 um (58,640 um²) with a core of 282.204 x 200.340 um.

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1, the top-level bench (twelve runs, bit-exact against the model, with the DMRS handshake and scrambling-state checks of `make sim`, and `make faults`, in which `test=backlog` fails on a combining clock gate that closes while a record waits for the search), mutants and coverage on the RTL (both in CI), the constraints of both modes, the flow from synthesis to a routed database without router violations, fill, GDS and the hand-off views, and run 032's whole sign-off with its release run, every check passing: lock, size, design, bench, structure, coverage, placement, equiv, mutants, gatesim, lvs, grid, rtl, drc (on 122 of the die's 609 windows), power, parasitics, corners, crossings, exceptions, constrained, sdc, macros, routing, ir, goals, clocks, electrical and slack (frozen, antenna, rebuilt, levels and faults have nothing to judge; lock passed in the release run and in `signoff lock`, record in the release run; runs/signoff.csv is the record). Source pauses inside a data packet: combining never reads a data RE before ingress has written it (`test=pauses`). The rebuild's memory: every stage of `make signoff` stays under 36 GB on 8 threads (runs 028 to 032). The own checks passed on run 032: floorplan and scan targets (check-final 24 of 24, `SCAN_CHAINS` among them; in CI the same check holds `SCAN_CHAINS` to eight and judges the planned chains on the placed database), scan shift through all eight chains, the four-state reset simulation, the own power check (5.8% of full load), clock insertion at SS, TT and FF, and check-views, each with its failing cases. signoff/pending is empty, and tb/pending is not needed, since `test=pauses` passes.

Open:
- The rebuild fits in the machine's memory (closed above), but its margin rests on the router's batches: detailed routing peaks at 30.9 GB (runs 030 to 032), the sign-off run at 16.6 GB (run 030; 15.6 GB in run 031, 13.0 GB in run 032) and every other stage under 5 GB, of the machine's 48 GB. A clean rebuild of release 1.0 was killed at 49.0 GB (run 026); the cause and the fix are in runs/027 and above. The router still keeps each batch of workers until the batch ends, and the last batch of iteration 0 is the largest, so a denser design or a slower allocator would grow again toward that peak; `make route-memory` repeats the measurement. Two builds still should not share the machine during detailed routing.
- A buffer added on the routed database cannot be routed on this block: the ECO's incremental detailed route reworks the whole die (about 18 min an iteration, 47 GB), its violations do not fall (525, then 524 in run 023), and it stops on DRT-1231 at pins of untouched nets (runs 021 and 023). Why those pins lose their access points was not found. The flow therefore fixes such cases before routing, and the routed ECO is limited to threshold-voltage swaps.
- The registered scrambling states rest on combine loading them at least three cycles after its index changes. `make sim` checks every load, and a copy that lags by three cycles fails, while a copy that lags by two passes, so the design has no spare cycle there.
- Clock skew between communicating sinks: the registers span 319.5 to 467.1 ps at SS around a mean of 370.8 ps (runs 030 to 032), above the aim of about 60 ps between communicating sinks, and 4,145 hold buffers were needed (2,490 in run 019, 10,148 in run 017).
- The signal pins are not fixed between builds: the flow's pin placer sets their positions along the fixed edges, and the choice between the edge's two layers, in every build. Release 1.1's pins moved against 1.0.1's (doc/integration.rst, What was run), and release 1.1.1's LEF is byte for byte 1.1's, since the netlist is the same (release 1.1.2 repeats their figures and picture; its LEF was not compared with theirs). A parent must take each release's LEF, and a release that changes the netlist can move the pins again.
- CI judges the scan chains that the flow's equal shares give the placed scan flops; a change to the stitching itself in flow/scripts/scan.tcl shows only in `make check-final`, after the clock tree (doc/verification.rst, Not covered).
- The bench judges only what leaves the ports, so a result held inside the block when a run ends (a copy waiting in egress for a final status that never comes) is not seen; `test=backlog` covers the one such state that was found, at the end of a burst, and no search for others was made (doc/verification.rst, Not covered).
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
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, `make sim` (the bench with its checks inside ingress), `make faults`, the flow through global placement with its checks, early sign-off on the placed database, the floorplan check (the flow's settings, `SCAN_CHAINS` among them, and the chains that the flow's shares give the placed scan flops) with its two cases of `SCAN_CHAINS` at 7, and the cases of the sign-off excerpt script |
| `make views` | Every stage from synthesis to the routed database, GDS and the hand-off views in build/flow/views (`make view-database`, `view-netlist`, `view-lef`, `view-liberty`, `view-spef`, `view-sdc` and `view-gds` build one kind); `make check-views` reads them back; `make final-image` draws the routed signal layers |
| `make signoff` | `make views`, then the whole sign-off with `--record` in the background while the own checks run (check-final, scan-shift, xprop, power, clock-insertion, check-views, own-cases); the sign-off log is printed at the end |
| `make clock-insertion` | The clock arrival at the registers, the memories and the port registers at SS, TT and FF, one OpenROAD session a corner, for the integration notes |
| `python3 scripts/signoff_excerpt.py build/signoff/pucch_rx` | Prints the worst setup and hold paths of each mode and corner and the worst IR drop instance of each rail from a sign-off run's reports, for the run records (its failing cases: tests/cases/excerpt/run.sh, in `make own-cases`) |
| `make route-memory` | Detailed routing of a copy of build/flow/5_groute.odb with the memory probes of scripts/memory preloaded (MEMORY_MALLOC=jemalloc or glibc, MEMORY_THREADS, MEMORY_ITERATIONS), for the memory traces of runs/027 |
| `make cases` | Regenerates tests/cases from the model |
| `make sim` | Builds the bench with Verilator and runs every case |
| `make faults` | Puts each one-line fault of tests/cases/faults/run.sh into a copy of the RTL and checks that the bench run written for it fails there, and that the unchanged copy passes |

Stages: synth, floorplan, pdn, global_place, place, cts, scan, repair, groute, route, eco, final, views. Each saves its database in build/flow and reruns only when the content of its inputs changes.
