name,figure,value
pucch_rx,bench_cycles,8660
pucch_rx,bench_hopping_stall_cycles,0
pucch_rx,bench_idle_end_ns,2937.8
pucch_rx,bench_idle_start_ns,114.8
pucch_rx,bench_large_stall_cycles,0
pucch_rx,bench_load_end_ns,7957.1
pucch_rx,bench_load_start_ns,3651.1
pucch_rx,bench_mixed_stall_cycles,0
pucch_rx,bench_mixed_uci_cycles,32
pucch_rx,bench_uci_cycles,32
pucch_rx,cell_area_um2,19373.7
pucch_rx,core_area_um2,56536.7
pucch_rx,die_area_um2,58640
pucch_rx,excepted_endpoints,4
pucch_rx,exceptions,3
pucch_rx,hold_slack_ns,0.005026
pucch_rx,max_delays_ns,0.941
pucch_rx,period_ns,0.941
pucch_rx,power_mw,124.127
pucch_rx,setup_slack_ns,0.033345
pucch_rx,synth_cells,118648
pucch_rx,timed_endpoints,87088
pucch_rx,wire_length_um,828025
