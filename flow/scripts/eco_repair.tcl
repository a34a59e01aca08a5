# ECO repair on the routed database, called by eco.tcl when extracted timing misses its margin
# Repair runs on the parasitics that eco.tcl extracted, the changed cells are legalized, the nets of
# every added, resized or moved cell lose their wires, and global and detailed routing run again
# incrementally. The database is written before any new extraction, which would drop the router's
# patches; final.tcl extracts and reports the result.
source flow/scripts/routed_session.tcl
read_spef -corner slow $out/5_eco_before.spef
read_spef -corner fast $out/5_eco_before.spef

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

set hold [sta::worst_slack_cmd min]
set before [snapshot $block]
global_route -start_incremental
# hold only: setup repair after the hold buffers stopped with RSZ-0074 in run 011, on a net whose
# global route reached 1 of its 43 pins, while hold repair itself ran through (99 buffers). Hold repair
# keeps setup slack as it inserts, and a setup miss that the routed wires leave stays in the reports.
if {$hold < $::env(ECO_HOLD_MARGIN_PS) * 1e-12} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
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
set report [open $reports/5_eco.txt a]
puts $report "cells added, resized or moved: $changed; nets rewired: $rewired"
close $report
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_eco_congestion.rpt
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/5_eco_drc.rpt -verbose 1

write_db $out/5_eco.odb
