# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![routed block, signal layers M2 to M7](runs/images/012-routed.png)

The block is **not signed off**. Run 012 rebuilt every stage from synthesis in a clean clone with `make signoff` (commit 21fa299, and dbd6c4d from the repair stage on): a routed database with no router violations, fill, GDS and timing views. Its whole sign-off run, by `make signoff` in the same clone at a7b428a with every stage up to date, ended **SIGNOFF OPEN**: 24 checks pass, 6 are not applicable, and rtl, ir, slack and clocks fail only on items listed in signoff/pending (runs/012-signoff.txt, figures in runs/signoff.csv). The own checks of that run all pass. The picture shows the routed signal layers of that database.

Run 013 (commit 9747d99, and 58dc28b from detailed routing on) rebuilt the block from the power grid on, with wider M5 and M6 straps, M7 and M8 at twice the density, and a clock buffer of its own for each memory. It routed with no violations, and the flow's extraction gives setup +17.9 ps at SS and hold -12.7 ps at FF (TNS -203.0 ps, against -947.3 ps in run 012). A sign-off run of ir, clocks and slack alone on run 013 had not ended when this was written: its timing reports at SS in func mode show setup +17.9 ps and hold +3.4 ps (run 012: -6.3 ps), with the other corners and the ir and clocks checks still to come. No whole sign-off has run on run 013, so signoff/pending still holds run 012's misses.

## Targets and results

Figures come from run 012 (runs/012-memory-clocks-rebuilt.rst) and its whole sign-off run (excerpt in runs/012-signoff.txt), built from commits 21fa299 and dbd6c4d. Timing is at SS, 0.63 V, 100 C with 5% OCV and 28 ps of setup uncertainty, hold at FF, both on parasitics extracted from the routed wires by the flow (OpenRCX) unless the sign-off run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, setup | 941 ps, WNS at least 0 | +14.5 ps on the flow's extraction (combine.scrambling_context[0] to combine.running0[1]); sign-off passes setup at SS, TT and FF in both modes | runs/012 |
| Hold at FF | WNS at least 0 | -20.9 ps, TNS -947.3 ps on the flow's extraction (combine.soft_values into search.waiting_soft, and into rebuf.banks[0]'s data at -12.2 ps); sign-off -20.9 ps at FF (213 endpoints), -7.2 ps at TT (2) and -6.3 ps at SS (1, combine.samples[75] to the scan input of combine.record_ready), alike in func and shift | runs/012 |
| Shift mode, 10 ns | setup and hold at least 0 | +308.7 ps and +7.6 ps on the flow's extraction | runs/012 |
| Slew | 320 ps | no pin over the limit at any corner | sign-off electrical, run 012 |
| Port buffers | a buffer at each port that switches | every port that switches has one (rst_n and scan_out[7:0] now through BUFx2) | sign-off electrical, run 012 |
| Placed WNS, ideal clock | within about 5% of 941 ps (-47 ps) | -136.8 ps, TNS -7.55 ns (chol.first_slot into chol.word_re[0], search.current_decoded into search.current_status); run 011 -91.7 ps | runs/012 |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32 | sign-off bench, run 012 |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | sign-off bench, run 012 |
| Cells | about 50,000 planned, at most 150,000 by the locked size | 119,683 in synthesis (112,370 logic), 129,934 routed | runs/012 |
| Outline | 1.4:1, 46% starting utilization | die 286.524 x 204.660 um, 45.95% | runs/012 |
| Global-route overflow | 0 | 0 | runs/012 |
| Detailed routing | no violations | 0 after seven iterations (1 h 43 min) | runs/012 |
| Signal layers | M1 to M7 | M1 to M7 (M2 to M7 by setting) | runs/012 check-final |
| SLVT share | at most 35% of cells | 2.8% of routed cells | runs/012 check-final |
| Scan | eight chains within 5% | 8 chains of 2,698 and 2,699 flops, all eight shift without mismatch on the final netlist | runs/012 check-final, scan-shift |
| Reset | no control output unknown after reset | 0 unknown samples in 620 cycles (synthesized netlist) | runs/012 xprop |
| Gate simulation | every bench run on the final netlist | 20 of 20 items pass | sign-off, run 012 |
| Equivalence | RTL, synthesized and final netlists | pass (6 of 6 items outside the stale pending row) | sign-off, run 012 |
| DRC | no marker | the deck passes on 122 of the die's 609 windows (M6.W.2 and V7.M7.EN.1 of run 011 cleared by the M7 straps) | sign-off drc, run 012 |
| LVS | clean | 7 of 7 items pass | sign-off lvs, run 012 |
| Static IR drop | 2% per rail | 3.11% on VDD (21.8 mV at the covariance memory) and 2.66% on VSS, static, over the 13 M9 pin shapes of each rail | sign-off ir, run 012 |
| Idle power | at most 15% of full load at TT | idle 3.24 mW, full load 65.85 mW of standard cells at TT, 4.9%; sign-off power passes | runs/012 power, sign-off power |

## Status

RTL freeze: the RTL was frozen at commit 5554947. One change has been made since, with its reason from a report: pucch_regs keeps the first beat of a configuration packet in first_hold, loaded on in_first, in place of first_q, loaded on in_load (commit 21fa299), since run 011's placement missed by 91.7 ps through in_load into the 63 first_q flops. The frozen RTL is therefore that of 21fa299. The outline that the 1.4:1 ratio and 46% starting utilization give for it is unchanged: a die of 286.524 x 204.660 um (58,640 um²) with a core of 282.204 x 200.340 um (56,536 um²). A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1, the top-level bench (ten runs, bit-exact against the model), mutants and coverage on the RTL (both in CI), the constraints of both modes, and the flow from synthesis to a routed database without router violations, fill, GDS and timing views. Run 012 cleared the faults of run 011: the memories hang on ungated leaves, so gate simulation of the final netlist passes every run and equiv passes; the register names of the memories pair with the RTL; drc passes after the power grid's M7 straps; electrical passes, with port buffers on rst_n and scan_out and no slew miss; setup passes at every corner; lvs, power, grid, crossings, sdc, constrained, exceptions and placement pass. The own checks ran on the final database: the floorplan and scan targets (23 of 23, after a fix of the check, below), scan shift through all eight chains, and the four-state reset simulation; the own power check passes at 4.9% of full load, and every damaged input of the own checks fails as it must.

Open, every sign-off miss found being listed in signoff/pending:
- Sign-off of run 012: SIGNOFF OPEN, with rtl, ir, slack (hold) and clocks (slew at TT) open and every other check passed or not applicable (levels, faults, record, frozen, rebuilt, antenna).
- Hold: -20.9 ps at FF (213 endpoints, combine.soft_values into search.waiting_soft, and into rebuf.banks[0]'s data), -7.2 ps at TT and -6.3 ps at SS. Global routing left +9.8 ps; the routed wires took about 30 ps. The ECO stage's hold repair brought run 012's extracted hold to +5.0 ps with 182 buffers, but its detailed route reworks the whole block and ran out of memory beside other runs (runs/016), so `ECO_REPAIR` is 0 and the stage passes the routed database through.
- rtl: 835 of 22,485 registers' next states differ from the RTL and 353 RTL registers have no netlist partner, mostly in pucch_chol's word and diagonal registers. The causes are found (unread register bits, schedule flops that synthesis merged, constant carry bits, recoded state machines), and RTL fixes kept as runs/015-rtl-register-names.patch pass the rtl check on a floorplan database (runs/015); no routed build has them yet.
- The placed WNS goal of the trial netlist: -136.8 ps after placement in runs 012 and 013 (chol.first_slot into the word registers, search.current_decoded into search.current_status), -91.7 ps in run 011 (regs.first_q, fixed in the RTL since). Copies of the chol and search controls, kept apart in synthesis, fixed those paths but placed at -166.4 ps, with regs.in_first and regs.queue_count now worst (runs/014, kept as a patch). High-fanout controls that placement leaves as synthesis sized them miss by different amounts from one placement to the next; met after the tree and repair.
- Clock skew 237.7 ps among the sinks at SS, insertion 445.7 to 683.4 ps, against the plan's 30 and 300 ps. The memories are now the latest sinks: 887 memory inputs missed hold before repair.
- IR drop: 3.11% on VDD (21.8 mV at sched.covariance.macro) and 2.66% on VSS (18.6 mV at a clock leaf buffer), static, against 2%. A trial regrid of run 012's routed database with the grid now in pdn.tcl gave 1.72% on VDD; run 013 is built with it.
- Clock slew: 18 of 21,588 clock pins over the 60 ps limit at TT, up to 129.3 ps (regs.next_valid), in both modes; the check's other eight items pass. The flops over the limit sat on leaves that also carried a memory clock pin (25 fF); each memory now has a buffer of its own (run 013).
- The design is about 2.4 times the planned 50,000 cells (runs/002).
- Five drawn mutants survive, which the bars allow; the first three are worked out in doc/verification.rst.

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
