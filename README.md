# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

![placed block](runs/images/003-placement.png)

The block is **not signed off**. It has been taken through placement and global routing. The placed design of run 003 missed the clock by 344 ps, and the RTL has since been re-pipelined at the causes (run 006), which has not yet been placed with timing-driven placement.

## Targets and results

Figures come from the runs named: runs 002 to 005 on commit 2ef6f05, run 006 and the bench on commit 9905e58. Timing is at SS, 0.63 V, 100 C with 5% OCV and an ideal clock of 300 ps insertion delay, since no clock tree is built yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, setup | 941 ps, WNS at least 0 | WNS -344 ps, TNS -56.7 ns after placement | runs/003 |
| Longest stage in synthesis | about 620 ps (718 ps after routing) | 605.4 ps (was 833.8) | runs/006 |
| Hold at FF | WNS at least 0 | not measured (no clock tree) | |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | 32.00 | bench run workload |
| Ingress stall during 16-PRB hopping traffic | 0 cycles | 0 | bench run large |
| Cells | about 50,000 planned, 150,000 logic cells allowed | 120,115 (112,729 logic) | runs/006 |
| Outline | 1.4:1, 46% starting utilization | 278.6 x 199.0 um die, 46.0% | runs/003 |
| Global-route overflow | 0 | 0 | runs/003 |
| Signal layers | M1 to M7 | M1 to M7 | runs/003 |
| SLVT share | at most 35% of cells | 7.7% in synthesis | runs/006 |
| Scan | eight chains within 5% | not stitched | runs/004 |
| Static IR drop | 2% per rail | not measured | |
| Idle power | at most 15% of full load at TT | not measured | |

## Status

Closed: the specification and interface, the bit-exact model, the full RTL at L = 1 with every unit of the plan, the top-level bench (ten runs, all passing, bit-exact against the model), mutants and coverage on the RTL, the constraints of both modes, and the flow through floorplan, power grid, placement and global routing. `signoff run --only lock,design,bench,mutants` passes, and `signoff run --early` passes sdc, constrained, exceptions and taps on the placed database.

Open, with the misses in `signoff/pending`:
- Setup at SS missed by 344 ps after placement (run 003), on control handshakes without a register and on Cholesky and search stages. Those were re-pipelined (run 006, longest stage now 605.4 ps in pucch_egress), and the placement has to be repeated to measure the result.
- Scan stitching, clock tree, timing and hold repair, detailed routing, GDS, IR drop, power and the whole sign-off run have not been done.
- The design is about 2.4 times the planned 50,000 cells, which the sizing record explains.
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
