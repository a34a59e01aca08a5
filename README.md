# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![block after global routing](runs/images/009-global-route.png)

The block is **not signed off**. The RTL is frozen (commit 5554947). The first full pass, run 009 from a clean clone of commit e6937e3, placed, clocked, stitched, repaired and globally routed the frozen RTL with every setup and hold path met on routing estimates, and the picture above is its database after global routing. Its detailed routing did not converge within the session (35,001 violations after the first iteration, 45 GB of memory), so there is no routed database, GDS or whole sign-off run yet.

## Targets and results

Figures come from the runs named, and the bench, mutant and coverage figures from the CI rehearsal of commit 2bc5b3f, whose RTL is the frozen one. Timing is at SS, 0.63 V, 100 C with 5% OCV and 28 ps of setup uncertainty, on global-routing parasitics (run 009), and hold is at the slow and fast corners together.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, setup | 941 ps, WNS at least 0 | WNS +4.0 ps, TNS 0 after global routing; -117.6 ps after placement with the ideal clock | runs/009, runs/008 |
| Hold, SS and FF | WNS at least 0 | +9.2 ps after global routing (10 ps margin in repair) | runs/009 |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32.00 | bench run workload |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | bench runs large and hopping |
| Cells | about 50,000 planned, at most 150,000 by the locked size | 119,998 (112,627 logic) in synthesis | runs/008 |
| Outline | 1.4:1, 46% starting utilization | die 286.524 x 204.660 um, 45.96% | runs/008 |
| Global-route overflow | 0 | 0 | runs/009 |
| Signal layers | M1 to M7 | M2 to M7 by setting | runs/009 |
| SLVT share | at most 35% of cells | 7.3% in synthesis | runs/008 |
| Scan | eight chains within 5% | 8 chains of 2,696 and 2,697 flops | runs/009 |
| Static IR drop | 2% per rail | not measured | |
| Idle power | at most 15% of full load at TT | not measured on the final netlist | |

## Status

RTL freeze: the RTL is frozen at commit 5554947, whose files under rtl/ are the design. The outline that the 1.4:1 ratio and 46% starting utilization give for it is a die of 286.524 x 204.660 um (58,640 um²) with a core of 282.204 x 200.340 um (56,536 um²). A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1, the top-level bench (ten runs, bit-exact against the model), mutants and coverage on the RTL (both in CI), the constraints of both modes, and the flow from synthesis through floorplan, power grid, placement, clock tree, scan stitching, repair at both corners and global routing. The own checks (floorplan and scan targets, scan shift, four-state reset, idle power) are written and seen to fail on their bad inputs.

Open:
- Detailed routing: 35,001 violations after the first iteration and 18,320 at 60% of the second, about 50 minutes an iteration with 12 threads and the whole 47 GB of memory (run 009). Global placement packs the cells into four fifths of the core at its 0.58 target density, which the next run changes. Fill, GDS, the timing views, IR drop, power on the final netlist and the whole sign-off run follow from a routed database.
- The reset gate on m_axis_tvalid (design review S6) is the only setup path over the placement estimate (-117.6 ps, run 008), which keeps the trial-netlist goal of a placed WNS within about 5% of the period open. After the tree and repair it meets timing with 9.8 ps to spare on routing estimates (run 009). Fixing the synchronizer beside the pin before global placement gave -78.2 ps and cost the reset paths of channel estimation 30 ps, so it was not adopted (run 010). The port gates need a driver of their own at the root of the reset tree.
- The clock tree has about 120 ps of skew among the registers at SS and an insertion delay of 500 to 640 ps, against the plan's 30 ps and 300 ps. The tree builder balances gated and ungated branches with delay buffers, and hold repair added 6,925 buffers.
- The own checks have run only on a trial database: scan shift passed on all eight chains and the four-state simulation passed on the stitched netlist of run 007's RTL, and the power check ran only on the synthesized netlist without parasitics. None has run on a final database.
- The design is about 2.4 times the planned 50,000 cells (runs/002).
- Five drawn mutants survive, which the bars allow: the final-status full flag, which no port sequence can reach (at most 15 of 16 entries fill), the covariance mantissa saturation, which cannot occur, a clock-gate test enable that changes power only, the enable of the pilot symbol register, and the saturation of the channel estimate in the Cholesky loader, which no test reaches yet. The first three are worked out in doc/verification.rst.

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
| `make views` | Every stage from synthesis to the routed database, GDS and the hand-off views in build/flow/views |
| `make signoff` | `make views`, then the whole sign-off with `--record`, and the own checks (check-final, scan-shift, xprop, power, own-cases) |
| `make cases` | Regenerates tests/cases from the model |
| `make sim` | Builds the bench with Verilator and runs every case |

Stages: synth, floorplan, pdn, global_place, place, cts, scan, repair, groute, route, final, views. Each saves its database in build/flow and reruns only when the content of its inputs changes.
