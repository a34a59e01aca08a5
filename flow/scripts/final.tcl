source flow/scripts/corners.tcl
read_db $::env(OUT)/5_eco.odb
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
define_process_corner -ext_model_index 0 X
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
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_final_${mode}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_final_${mode}_hold.txt
  report_checks -path_delay min -scenes slow -group_path_count 2 -format full_clock_expanded -digits 1 \
    >> $reports/6_final_${mode}_hold.txt
  set report $reports/6_final_$mode.txt
  sta::redirect_file_begin $report
  puts "mode $mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    puts "clock at the $corner corner"
    report_clock_skew -scenes $corner -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [exec cat $report]
}
report_design_area > $reports/6_final_area.txt
