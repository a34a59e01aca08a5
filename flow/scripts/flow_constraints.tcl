# clock estimate
# the clock is ideal until the tree is built, so the planned insertion delay, its skew and the 5% OCV
# on both branches of the tree are added to the uncertainty
set latency $::env(CLOCK_LATENCY_PS)
set_clock_latency $latency [get_clocks clk]
set_clock_uncertainty -setup [expr {28 + $::env(CLOCK_SKEW_PS) + 0.1 * $latency}] [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $::env(CLOCK_SKEW_PS)}] [get_clocks clk]

# the flow frees scan_en, which the SDC holds in each mode, so that repair buffers its fanout
unset_case_analysis [get_ports scan_en]
