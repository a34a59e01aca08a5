source flow/scripts/corners.tcl
read_db $::env(OUT)/4_scan.odb
source flow/scripts/propagated.tcl
source flow/scripts/stage_report.tcl
set reports $::env(REPORTS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_repair_before.txt
report_worst_slack -min -digits 1 >> $reports/4_repair_before.txt
report_tns -digits 1 >> $reports/4_repair_before.txt

# repair at both corners
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)

# without a margin repair_design left about a hundred loads up to 17% over the slew limit, so it
# runs again with one once the hold buffers are in
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
stage_report 4_repair

write_db $::env(OUT)/4_repair.odb
