source flow/scripts/libraries.tcl
read_db $::env(OUT)/4_place.odb
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
source flow/scripts/flow_constraints.tcl
set reports $::env(REPORTS)

# global route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -allow_congestion -congestion_report_file $reports/5_congestion.rpt -verbose

# timing on routed estimates
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_groute_timing.txt
report_tns -digits 1 > $reports/5_groute.txt
report_wns -digits 1 >> $reports/5_groute.txt
report_worst_slack -max -digits 1 >> $reports/5_groute.txt
report_worst_slack -min -digits 1 >> $reports/5_groute.txt
puts [exec cat $reports/5_groute.txt]

write_db $::env(OUT)/5_groute.odb
write_guides $::env(OUT)/5_groute.guide
