kind = "block"
kit = "asap7"
# planned size: twice the estimate of about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 8.0, fakeram7_64x256 = 5.0, fakeram7_128x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ingress: the front end abuts the west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# egress: the UCI consumer sits across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained one-PRB, one-symbol traffic is bound by the 32-cycle search
[[goal]]
figure = "bench_uci_cycles"
max = 32.0

# outline fixed at RTL freeze: 286.524 x 204.660 um, 1.4:1 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 58630.0
max = 58650.0
