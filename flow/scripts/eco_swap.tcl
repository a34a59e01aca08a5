# ECO hold repair on the routed database by threshold-voltage swaps, called by eco.tcl (ECO_REPAIR = 2)
# A cell of the kit has the same footprint and pins in its SLVT, LVT and RVT versions, so swapping a
# cell on a hold-critical path to a slower version lengthens the path without moving any cell or wire,
# and the routed database stays as it is. Timing is read on the parasitics that eco.tcl extracted,
# which stay valid since no wire changes. A cell is swapped only where its output pin has setup slack
# to spare at the slow corner, and setup is checked again after each round.
source flow/scripts/routed_session.tcl
read_spef -corner slow $out/5_eco_before.spef
read_spef -corner fast $out/5_eco_before.spef

set margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1e-12}]
# a swap to RVT adds up to about a quarter of a cell's delay at SS, so a cell is swapped only where its
# output pin has this much setup slack
set setup_guard [expr {$::env(ECO_SWAP_SETUP_GUARD_PS) * 1e-12}]
set rounds $::env(ECO_SWAP_ROUNDS)

# the slower version of a cell, or nothing: SLVT and LVT cells go to RVT
proc slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
    set cells [get_lib_cells -quiet */${stem}R]
    if {[llength $cells]} {
      return [lindex $cells 0]
    }
  }
  return ""
}

proc worst {kind} {
  return [sta::worst_slack_cmd $kind]
}

set report [open $reports/5_eco.txt a]
set setup_before [worst max]
set hold_before [worst min]
puts $report [format "swap ECO: before setup %.1f ps, hold %.1f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]
set setup_floor [expr {min($setup_before, 0.0)}]

set swapped [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  # the paths' pins are read out first: a slack query searches again and frees the path objects, while
  # pins stay as they are until a cell is replaced
  set pin_lists {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend pin_lists [lreverse $pins]
  }
  set changes {}
  foreach pins $pin_lists {
    foreach pin $pins {
      if {![$pin is_driver]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} continue
      set master [get_property $inst ref_name]
      # scan flops may change, and a slower one delays all its paths; the synchronizer flops, latches and
      # clock gates keep their cells
      if {[regexp {^(DFF|DHL|DLL|ICG)} $master]} continue
      set target [slower $master]
      if {$target eq ""} continue
      if {[get_property $pin slack_max] < $setup_guard} continue
      lappend changes [list $inst $name $master $target]
      dict set swapped $name $master
      break
    }
  }
  if {![llength $changes]} {
    break
  }
  foreach change $changes {
    lassign $change inst name master target
    replace_cell $inst $target
  }
  set setup [worst max]
  set hold [worst min]
  # a round that takes setup below its floor is taken back whole
  if {$setup < $setup_floor} {
    foreach change $changes {
      lassign $change inst name master target
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    puts $report [format "round %d: %d swaps taken back, setup %.1f ps" $round [llength $changes] [expr {$setup * 1e12}]]
    break
  }
  puts $report [format "round %d: %d endpoints under the margin, %d swaps, setup %.1f ps, hold %.1f ps" \
    $round [llength $paths] [llength $changes] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  flush $report
}

set setup [worst max]
set hold [worst min]
puts $report [format "swap ECO: %d cells swapped, after setup %.1f ps, hold %.1f ps" [dict size $swapped] \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
close $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/5_eco_swap_left.txt
set list [open $reports/5_eco_swaps.txt w]
dict for {name master} $swapped {
  puts $list "$name $master [get_property [get_cells $name] ref_name]"
}
close $list

write_db $out/5_eco.odb
