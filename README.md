# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![placed block](runs/images/003-placement.png)

The block is **not signed off**. It has been taken through placement and global routing, and the placed design misses the clock by 344 ps.

## Targets and results

Figures come from the runs named, on commit 2ef6f05 for the layout and on the current commit for the bench. Timing is at SS, 0.63 V, 100 C with 5% OCV and an ideal clock of 300 ps insertion delay, since no clock tree is built yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, setup | 941 ps, WNS at least 0 | WNS -344 ps, TNS -56.7 ns after placement | runs/003 |
| Hold at FF | WNS at least 0 | not measured (no clock tree) | |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32.00 | bench run workload |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | bench run large |
| Cells | about 50,000 planned, 150,000 logic cells allowed | 114,161 (107,221 logic) | runs/002 |
| Outline | 1.4:1, 46% starting utilization | 278.6 x 199.0 um die, 46.0% | runs/003 |
| Global-route overflow | 0 | 0 | runs/003 |
| Signal layers | M1 to M7 | M1 to M7 | runs/003 |
| SLVT share | at most 35% of cells | 9.0% in synthesis | runs/003 |
| Scan | eight chains within 5% | not stitched | runs/004 |
| Static IR drop | 2% per rail | not measured | |
| Idle power | at most 15% of full load at TT | not measured | |

## Status

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1 with every unit of the plan, the top-level bench (ten runs, all passing, bit-exact against the model), mutants and coverage on the RTL, the constraints of both modes, and the flow through floorplan, power grid, placement and global routing. `signoff run --only lock,design,bench,mutants` passes, and `signoff run --early` passes sdc, constrained, exceptions and taps on the placed database.

Open, with the misses in `signoff/pending`:
- Setup at SS misses by 344 ps after placement. The worst paths cross pucch_regs, pucch_ingress and pucch_sched without a register, and the Cholesky engine and the search have stages over budget.
- Scan stitching, clock tree, timing and hold repair, detailed routing, GDS, IR drop, power and the whole sign-off run have not been done.
- The design is about 2.3 times the planned 50,000 cells, which the sizing record explains.
- Three mutants survive: two that no port-level test can reach, and one that changes power only (doc/verification.rst).

## Layout

```
doc/            specification, interface, integration notes, design review, verification plan
rtl/            SystemVerilog, one module per file
tb/             top-level testbench, models of the SRAM macros and the kit clock gate for simulation
model/          bit-exact reference model and the case generator
tests/cases/    generated bench inputs and expected outputs
tests/unit/     unit benches
flow/           constraints and the Yosys and OpenROAD scripts, one per stage
scripts/        floorplan and scan target check
signoff/        sign-off configuration, locked limits and pending items
runs/           run table and run records
```

## Use

The project needs GNU make, Python 3, Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench and mutants, the flow through global placement with its checks, early sign-off on the placed database, and the floorplan check |
| `make cases` | Regenerates tests/cases from the model |
| `make sim` | Builds the bench with Verilator and runs every case |
| `make place`, `make groute` | Synthesis, floorplan, power grid, placement and global routing into build/flow |
