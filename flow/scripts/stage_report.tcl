proc stage_report {stage} {
  set reports $::env(REPORTS)
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_timing.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/${stage}_timing.txt
  report_worst_slack -max -digits 1 > $reports/$stage.txt
  report_worst_slack -min -digits 1 >> $reports/$stage.txt
  report_tns -digits 1 >> $reports/$stage.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/$stage.txt
  report_design_area >> $reports/$stage.txt
  puts [exec cat $reports/$stage.txt]
}
