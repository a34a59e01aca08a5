# ECO on the routed database
# Timing is read on parasitics extracted from the routed wires. Where setup or hold misses at either
# corner, repair runs on those parasitics, the changed cells are legalized, the nets whose pins were
# added, resized or moved lose their wires, and global and detailed routing run again incrementally.
# Where nothing misses, the routed database passes through unchanged.
source flow/scripts/corners.tcl
read_db $::env(OUT)/5_route.odb
source flow/scripts/propagated.tcl
set reports $::env(REPORTS)
set out $::env(OUT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

proc extracted {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

extracted $out/5_eco_before.spef
lassign [slacks] setup hold
set report [open $reports/5_eco.txt w]
puts $report [format "extracted before the ECO: setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/5_eco_before_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $reports/5_eco_before_timing.txt

set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1e-12}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts $report "no repair needed"
} else {
  set before [snapshot $block]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
  }
  detailed_placement
  check_placement -verbose
  global_connect

  # nets of every added, resized or moved cell lose their wires
  set after [snapshot $block]
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set rewired 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts $report "cells added, resized or moved: $changed; nets rewired: $rewired"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_eco_congestion.rpt
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/5_eco_drc.rpt -verbose 1

  extracted $out/5_eco_after.spef
  lassign [slacks] setup hold
  puts $report [format "extracted after the ECO: setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/5_eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $reports/5_eco_timing.txt
puts [exec cat $reports/5_eco.txt]

write_db $out/5_eco.odb
