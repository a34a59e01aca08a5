source flow/scripts/corners.tcl
read_db $::env(OUT)/4_repair.odb
source flow/scripts/propagated.tcl
source flow/scripts/stage_report.tcl
set reports $::env(REPORTS)
set_dont_use $::env(DONT_USE)

# global route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
pin_access
global_route -allow_congestion -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_groute_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/5_groute_before_repair.txt
report_tns -digits 1 >> $reports/5_groute_before_repair.txt

# repair on routed estimates
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_congestion_timing.rpt
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
stage_report 5_groute

write_db $::env(OUT)/5_groute.odb
write_guides $::env(OUT)/5_groute.guide
