# pucch_rx

pucch_rx is a four-stream NR PUCCH format 2 receiver with interference-rejection combining, hardened as one flat ASAP7 block at 941 ps (1.0625 GHz). It takes beam-space resource elements on a 64-bit AXI4-Stream input, estimates the channel and the residual interference covariance on the DMRS, solves per-PRB IRC weights with one shared Cholesky engine, combines the data resource elements, and decodes 3 to 11 UCI bits by a search over every codeword of the (32,K) Reed-Muller code. LLRs and acknowledgements leave on a 64-bit AXI4-Stream output. Six SRAM macros hold the received samples, the per-PRB estimates and weights, and the covariance sums.

The block is **not signed off**. See the status below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 941 ps | not yet measured | |
| Sustained one-PRB traffic (bench_uci_cycles) | at most 32 cycles per UCI | not yet measured | |

## Status

Closed: nothing yet.

Open: everything after the trial netlist (scan stitching, clock tree, routing, sign-off).

## Layout

```
doc/            specification, interface, integration notes, design review, verification plan
rtl/            SystemVerilog, one module per file
tb/             top-level testbench, models of the SRAM macros and the kit clock gate for simulation
model/          bit-exact reference model and the case generator
tests/cases/    generated bench inputs and expected outputs
tests/unit/     unit benches
flow/           constraints and the Yosys and OpenROAD scripts, one per stage
signoff/        sign-off configuration, locked limits and pending items
runs/           run table and run records
```

## Use

The project needs Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Python 3 with the standard library, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | The test command: sign-off of lock, design and bench, the flow through global placement, early sign-off on the placed database, and the floorplan check |
| `make cases` | Regenerates tests/cases from the model |
| `make sim` | Builds the bench with Verilator and runs every case |
| `make place` | Synthesis, floorplan, power grid and placement |
