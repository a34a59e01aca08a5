set out $::env(SEARCH_SYNTH)
foreach group {SIMPLE AO OA INVBUF SEQ} {
  read_liberty $out/$group.lib
}
read_verilog $out/pucch_search.v
link_design pucch_search

create_clock -name clk -period 941 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# worst path into each group of registers
foreach {stage pattern} {
  butterfly_1 *fht.first*
  butterfly_2 *fht.second*
  butterfly_3 *fht.third*
  butterfly_4 *fht.fourth*
  butterfly_5 {*fht.sum* *fht.difference*}
  level_1 *tree.*_second*
  level_2 *tree.*_third*
  level_3 *tree.*_fourth*
  lane_results held_*
  candidates candidate_*
  running_maxima *running*
  result llr_*
  issue *current_*
  input *waiting_*
  control *token*
} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    continue
  }
  set path [find_timing_paths -to $cells -path_delay max]
  set arrival [expr {[$path data_arrival_time] * 1e12}]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "stage %-20s arrival %6.1f ps from %s" $stage $arrival $start]
}

report_checks -path_delay max -digits 1 -fields {net}
