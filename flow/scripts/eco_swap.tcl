# ECO hold repair on the routed database by threshold-voltage swaps, called by eco.tcl (ECO_REPAIR = 2)
# A cell of the kit has the same footprint and pins in its SLVT, LVT and RVT versions, so swapping a
# cell on a hold-critical path to a slower version lengthens the path without moving any cell or wire,
# and the routed database stays as it is. Timing is read on the parasitics that eco.tcl extracted,
# which stay valid since no wire changes. A cell is swapped only where its output pin has setup slack
# to spare at the slow corner, and setup is checked again after each round.
source flow/scripts/routed_session.tcl
read_spef -corner slow $out/5_eco_before.spef
read_spef -corner fast $out/5_eco_before.spef

# find_timing_paths and pin properties take and give picoseconds, the worst slack seconds
set margin $::env(ECO_HOLD_MARGIN_PS)
# a swap to RVT adds up to about a quarter of a cell's delay at SS, so a cell is swapped only where its
# output pin has this much setup slack
set setup_guard $::env(ECO_SWAP_SETUP_GUARD_PS)
set rounds $::env(ECO_SWAP_ROUNDS)

# another threshold-voltage version of a cell, or nothing: the version named by flavor (R, L or SL)
# where the cell is one of the versions in from
proc version {master from flavor} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem current] && $current in $from} {
    set cells [get_lib_cells -quiet */${stem}${flavor}]
    if {[llength $cells]} {
      return [lindex $cells 0]
    }
  }
  return ""
}

# the slower version of a cell, or nothing: SLVT and LVT cells go to RVT
proc slower {master} {
  return [version $master {SL L} R]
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

# port taps on extracted wires
# The taps were aimed on placement parasitics, and on the routed wires they clocked the ingress input
# registers up to 44 ps ahead of the mean register clock (run 019), which also cost hold into the ingress
# FIFO. A tap whose port registers lie more than PORT_CLOCK_LIMIT_PS ahead of the mean gets its buffers
# and the leaf below it in RVT, about 30 ps later at SS, and is taken back if that leaves a port register
# further from the mean than before or setup below its floor.
source flow/scripts/port_registers.tcl
set port_limit $::env(PORT_CLOCK_LIMIT_PS)

proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_buffers {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set buffers {}
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

# each tap with its port registers and the clock buffers from the tap down to them
set taps [dict create]
set chains [dict create]
foreach pin [port_registers] {
  set below {}
  foreach name [clock_buffers $pin] {
    lappend below $name
    if {[regexp {^clkbuf_port_(leaf_)?[0-9]+$} $name]} {
      dict lappend taps $name $pin
      dict set chains $name [lsort -unique [concat [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}] $below]]
      break
    }
  }
}

proc port_spread {pins mean} {
  set offsets {}
  foreach pin $pins {
    lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
  }
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

dict for {tap pins} $taps {
  lassign [port_spread $pins [register_mean]] early late
  if {$early >= -$port_limit} continue
  set changes {}
  foreach name [dict get $chains $tap] {
    set master [get_property [get_cells $name] ref_name]
    set target [slower $master]
    if {$target ne ""} {
      lappend changes [list $name $master]
      replace_cell [get_cells $name] $target
    }
  }
  lassign [port_spread $pins [register_mean]] swapped_early swapped_late
  set setup [worst max]
  if {max(-$swapped_early, $swapped_late) > max(-$early, $late) || $setup < $setup_floor} {
    foreach change $changes {
      lassign $change name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    puts $report [format "port tap %s: %.1f to %.1f ps from the mean, setup %.1f ps, swaps taken back" $tap \
      $swapped_early $swapped_late [expr {$setup * 1e12}]]
    continue
  }
  foreach change $changes {
    dict set swapped {*}$change
  }
  puts $report [format "port tap %s: %d port registers from %.1f..%.1f to %.1f..%.1f ps from the mean" $tap \
    [llength $pins] $early $late $swapped_early $swapped_late]
}
lassign [port_spread [port_registers] [register_mean]] early late
puts $report [format "port registers after the taps: %.1f to %.1f ps from the mean, setup %.1f ps, hold %.1f ps" \
  $early $late [expr {[worst max] * 1e12}] [expr {[worst min] * 1e12}]]
flush $report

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

# capture side
# A path from a port straight into a flop has no cell to swap: run 022's scan chain 4 enters at
# chol.loader.estimate[50]/SI from scan_in[4] with nothing between, and the routed wires left it at
# -10.3 ps at SS in this session and -24.1 ps in sign-off's shift mode at SS (-9.6 ps at FF), whose port
# budgets count from a mean register clock 14 ps earlier than this session's. Such an endpoint's flop
# goes to RVT, whose SI hold time is shorter, and then the cells of its clock path go to SLVT one at a
# time from the leaf up, which clocks it earlier, until its slack reaches ECO_CAPTURE_MARGIN_PS. The
# walk stops below a cell that clocks more than a quarter of the registers, since that moves the mean
# register clock with the endpoint. A swap is taken back if it takes setup below its floor or the worst
# hold below the path's own slack.
set capture_margin $::env(ECO_CAPTURE_MARGIN_PS)

# the fastest version of a cell, or nothing: LVT and RVT cells go to SLVT
proc faster {master} {
  return [version $master {L R} SL]
}

# register clock pins below a clock cell
proc registers_below {inst} {
  set count 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ni {A CLK}} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
        incr count
      }
    }
  }
  return $count
}

# the cells of a flop's clock path, from the leaf up
proc clock_path {flop} {
  set cells {}
  set pin [get_pins -of_objects $flop -filter "is_clock"]
  while {1} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $drivers]} break
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master]} {
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    } elseif {[string match ICG* $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    } else {
      break
    }
    lappend cells $cell
  }
  return $cells
}

set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
  set drivers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr drivers
    }
  }
  if {$drivers == 0} {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
set quarter [expr {[llength [all_registers -edge_triggered]] / 4}]
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set flop [get_cells -of_objects $pin]
  set slack [get_property $pin slack_min]
  set candidates [list [list $flop slower]]
  foreach cell [clock_path $flop] {
    if {[registers_below [sta::sta_to_db_inst $cell]] > $quarter} break
    lappend candidates [list $cell faster]
  }
  foreach candidate $candidates {
    if {$slack >= $capture_margin} break
    lassign $candidate cell target_of
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $swapped $name]} continue
    set target [$target_of $master]
    if {$target eq ""} continue
    set hold_before [worst min]
    replace_cell $cell $target
    set new_slack [get_property $pin slack_min]
    set setup [worst max]
    set hold [worst min]
    if {$setup < $setup_floor || $new_slack <= $slack || ($hold < $hold_before && $hold * 1e12 < $new_slack)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts $report [format "capture side of %s: %s to %s taken back, slack %.1f ps, setup %.1f ps" $endpoint $name \
        [get_name $target] $new_slack [expr {$setup * 1e12}]]
      continue
    }
    dict set swapped $name $master
    puts $report [format "capture side of %s: %s to %s, slack %.1f to %.1f ps, setup %.1f ps" $endpoint $name \
      [get_name $target] $slack $new_slack [expr {$setup * 1e12}]]
    set slack $new_slack
  }
}
flush $report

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
