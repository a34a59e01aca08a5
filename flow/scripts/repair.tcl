source flow/scripts/corners.tcl
read_db $::env(OUT)/4_scan.odb

# constraints with the tree built
# the SDC is read again so that port budgets follow the real arrival at the port registers, and the
# flow frees scan_en so that shift paths get hold repair
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
unset_case_analysis [get_ports scan_en]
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
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_repair_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/4_repair_timing.txt
report_worst_slack -max -digits 1 > $reports/4_repair.txt
report_worst_slack -min -digits 1 >> $reports/4_repair.txt
report_tns -digits 1 >> $reports/4_repair.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_repair.txt
report_design_area >> $reports/4_repair.txt
puts [exec cat $reports/4_repair.txt]

write_db $::env(OUT)/4_repair.odb
