# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![routed block, signal layers M2 to M7](runs/images/011-routed.png)

The block is **not signed off**. The RTL is frozen (commit 5554947). Run 011 took it through every stage to a routed database with no router violations, fill, GDS and timing views, and the whole sign-off ran on it from a clean clone of commit c55defb with `make signoff`. When this README was written the run had judged 24 checks and was still in its routing check, with clocks, sdc, constrained, exceptions, goals, levels, faults and record to follow, so it has no verdict line here and runs/signoff.csv is not yet written. The picture shows the routed signal layers of that database. The whole run found a fault of the flow: the clock tree stage hung the six memories on leaves behind unit clock gates, so the final netlist fails every bench run in gate simulation. Commit d58b395 fixes the stage, which a trial on the placed database of run 011 confirmed, but the routed database, the GDS and the figures below are still those of c55defb.

## Targets and results

Figures come from run 011 (runs/011-spread-placement-and-routing.rst) and the checks of its whole sign-off run that had finished (excerpt in runs/011-signoff.txt), built from commit c55defb. Timing is at SS, 0.63 V, 100 C with 5% OCV and 28 ps of setup uncertainty, hold at FF, both on parasitics extracted from the routed wires by the flow (OpenRCX) unless the sign-off run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, setup | 941 ps, WNS at least 0 | -4.2 ps, TNS -5.3 ps on the flow's extraction (chol.boundary to chol.word_im); sign-off the same, -4.2 ps at SS in func | runs/011 |
| Hold at FF | WNS at least 0 | -11.7 ps, TNS -180.9 ps on the flow's extraction (into the covariance memory's address, and combine into search); sign-off -11.7 ps at FF and -1.4 ps at TT in func | runs/011 |
| Shift mode, 10 ns | setup and hold at least 0 | +322.4 ps and +13.1 ps on the flow's extraction | runs/011 |
| Slew | 320 ps | 23 pins in pucch_chol up to 333.9 ps at SS, 24 up to 347.3 ps at FF; rst_n and scan_out[7:0] have no port buffer | sign-off, run 011 |
| Placed WNS, ideal clock | within about 5% of 941 ps (-47 ps) | -91.7 ps (regs.first_q), the S6 port path +8.8 ps | runs/011 |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32.00 | sign-off bench, run 011 |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | sign-off bench, run 011 |
| Cells | about 50,000 planned, at most 150,000 by the locked size | 119,998 in synthesis (112,627 logic), 127,369 placed | runs/008, runs/011 |
| Outline | 1.4:1, 46% starting utilization | die 286.524 x 204.660 um, 45.96% | runs/011 |
| Global-route overflow | 0 | 0 | runs/011 |
| Detailed routing | no violations | 0 after seven iterations (1 h 55 min) | runs/011 |
| Signal layers | M1 to M7 | M1 to M7 (M2 to M7 by setting) | runs/011 check-final |
| SLVT share | at most 35% of cells | 2.9% of placed cells | runs/011 check-final |
| Scan | eight chains within 5% | 8 chains of 2,696 and 2,697 flops, all eight shift without mismatch on the final netlist | runs/011 check-final, scan-shift |
| Reset | no control output unknown after reset | 0 unknown samples in 620 cycles (synthesized netlist) | runs/011 xprop |
| DRC | no marker | M6.W.2 (117) and V7.M7.EN.1 (20) at the power grid's via stacks, on 122 of 609 windows | sign-off, run 011 |
| LVS | clean | 7 of 7 items pass | sign-off, run 011 |
| Placement, macros, grid, parasitics, corners | clean | pass | sign-off, run 011 |
| Static IR drop | 2% per rail | not measured: the workload fails on the final netlist | sign-off, run 011 |
| Idle power | at most 15% of full load at TT | not measured: the workload fails on the final netlist | runs/011 power |

## Status

RTL freeze: the RTL is frozen at commit 5554947, whose files under rtl/ are the design. The outline that the 1.4:1 ratio and 46% starting utilization give for it is a die of 286.524 x 204.660 um (58,640 um²) with a core of 282.204 x 200.340 um (56,536 um²). A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1, the top-level bench (ten runs, bit-exact against the model), mutants and coverage on the RTL (both in CI), the constraints of both modes, and the flow from synthesis to a routed database without router violations, fill, GDS and timing views. In the whole sign-off run of c55defb, design, size, bench, structure, coverage, mutants, crossings, grid and lvs pass, and gate simulation passes on the synthesized netlist. The reset gate on m_axis_tvalid (design review S6) now has a driver of its own at the root of the reset tree and meets after placement. The own checks ran on the final database: the floorplan and scan targets (23 of 23), scan shift through all eight chains, and the four-state reset simulation on the synthesized netlist.

Open, every sign-off miss found so far being listed in signoff/pending:
- The whole sign-off run of c55defb had not ended when this was written (its routing check was running), so there is no verdict and no runs/signoff.csv; the routing, clocks, sdc, constrained, exceptions, goals, levels, faults and record checks are not yet judged.
- Function of the routed netlist: the clock tree stage hung the six memories on leaves behind unit clock gates, so equiv and rtl find their clk inputs changed and the final netlist fails every bench run in gate simulation; power, IR drop and the own power check could therefore not be measured. cts.tcl is fixed (d58b395) and a trial on the placed database hung the memories on ungated leaves 26 to 75 um away; the stages from the clock tree on must be rebuilt.
- rtl: 793 registers of the netlist and 984 of the RTL have no partner, since synthesis widens register arrays into several-word memories and names their bits differently (search.lanes[0].fht.fourth[0][100] for the RTL's fourth[6][4]); synthesis with memory -nowiden gives the RTL's names, which needs a new synthesis and so a new layout.
- Timing on the routed database: setup -4.2 ps and hold -11.7 ps on the flow's extraction, 24 slew misses in pucch_chol. The ECO stage's repair stopped with RSZ-0074, because a fresh session on the routed database has no global routes, and is off until it routes globally first.
- DRC: the power grid's stacks from M5 to M8 break M6.W.2 and V7.M7.EN.1.
- The placed WNS goal of the trial netlist: -91.7 ps after placement (regs), by single-drive cells on spread loads, since placement runs no timing repair; met after the tree and repair.
- Clock skew about 210 ps among the registers at SS, insertion 437 to 646 ps, against the plan's 30 and 300 ps.
- Own check cases: two of the floorplan check's damaged databases did not give their failure on the final database (the chain case exits without the expected line, and the damage script crashes OpenROAD on the routed database for the layer case).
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
