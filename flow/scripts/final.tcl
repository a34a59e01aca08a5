source flow/scripts/corners.tcl
read_db $::env(OUT)/5_route.odb
set reports $::env(REPORTS)
set out $::env(OUT)

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/6_final.v

# extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef

# timing at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  set report $reports/6_final_$mode.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_${mode}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_${mode}_hold.txt
  report_checks -path_delay min -corner slow -group_path_count 2 -format full_clock_expanded -digits 1 >> $reports/6_final_${mode}_hold.txt
  sta::redirect_file_begin $report
  foreach corner {slow fast} {
    puts "$mode $corner"
    report_worst_slack -max -corner $corner -digits 1
    report_worst_slack -min -corner $corner -digits 1
    report_tns -digits 1
  }
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [exec cat $report]
}
report_design_area > $reports/6_final_area.txt
