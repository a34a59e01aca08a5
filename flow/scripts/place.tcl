source flow/scripts/libraries.tcl
read_db $::env(OUT)/4_1_global_place.odb
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
source flow/scripts/flow_constraints.tcl
set reports $::env(REPORTS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/scripts/padding.tcl

# repair and legalize
# detailed placement takes a partial blockage for a hard one and searches for minutes, so the pin
# channels turn soft once global placement has spread the cells
estimate_parasitics -placement
repair_design
global_connect
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_place_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/4_place_timing.txt
report_tns -digits 1 > $reports/4_place.txt
report_wns -digits 1 >> $reports/4_place.txt
report_worst_slack -max -digits 1 >> $reports/4_place.txt
report_worst_slack -min -digits 1 >> $reports/4_place.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_place.txt

# utilization, and the density of the east band where search and egress sit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_left [expr {[$core xMax] - round($::env(EAST_BAND) * $dbu)}]
set used 0.0
set band_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {![$master isBlock] && [[$inst getBBox] xMin] >= $band_left} {
    set band_cells [expr {$band_cells + $area}]
  }
}
set band_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $band_left} {
    set band_rows [expr {$band_rows + double([$box xMax] - max([$box xMin], $band_left)) * [$box dy]}]
  }
}
set report [open $reports/4_place.txt a]
puts $report [format "instances %d, utilization %.1f%% (cells, taps and macros over the core)" \
  [llength [$block getInsts]] [expr {100.0 * $used / [$core dx] / double([$core dy])}]]
puts $report [format "east band (%s um): cell density %.1f%%" $::env(EAST_BAND) [expr {100.0 * $band_cells / $band_rows}]]
close $report
puts [exec cat $reports/4_place.txt]

write_db $::env(OUT)/4_place.odb
write_def $::env(OUT)/4_place.def
