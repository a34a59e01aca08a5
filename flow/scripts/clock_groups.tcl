source flow/scripts/corners.tcl
read_db $::env(CLOCK_DB)
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
suppress_message STA 1212

# sinks by group
# a sink belongs to the first clock gate above it, or to its unit's ungated tree, and a memory is a
# group of its own
set block [ord::get_db_block]
set groups [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set levels 0
  set gate ""
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {$gate eq "" && [string match ICG* $master]} { set gate [$driver getName] }
    incr levels
    set net ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set net [$term getNet]
        break
      }
    }
    if {$net eq ""} break
  }
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {[[$inst getMaster] isBlock]} {
    set key "memory $name"
  } elseif {$gate ne ""} {
    set key "gated $gate"
  } else {
    set key "ungated $unit"
  }
  set arrival [get_property $pin arrival_max_rise]
  dict lappend groups $key [list $arrival $levels]
}

# insertion and skew at the slow corner
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-48s %6s %8s %8s %8s %7s %7s" Group Sinks "Min ps" "Mean ps" "Max ps" "Skew" Levels]
set all {}
foreach key [lsort [dict keys $groups]] {
  set arrivals {}
  set depth {}
  foreach sink [dict get $groups $key] {
    lappend arrivals [lindex $sink 0]
    lappend depth [lindex $sink 1]
  }
  set all [concat $all $arrivals]
  set min [tcl::mathfunc::min {*}$arrivals]
  set max [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$depth]
  set high [tcl::mathfunc::max {*}$depth]
  puts $report [format "%-48s %6d %8.1f %8.1f %8.1f %7.1f %7s" $key [llength $arrivals] $min $mean $max \
    [expr {$max - $min}] [expr {$low == $high ? $low : "$low-$high"}]]
}
set min [tcl::mathfunc::min {*}$all]
set max [tcl::mathfunc::max {*}$all]
puts $report [format "%-48s %6d %8.1f %8.1f %8.1f %7.1f" "all sinks" [llength $all] $min \
  [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $max [expr {$max - $min}]]

# registers on the data ports against the mean register clock, which sign-off holds to 5% of the period
set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_max_rise}]] / [llength $registers]}]
source flow/scripts/port_registers.tcl
set port_arrivals {}
set worst ""
foreach pin [port_registers] {
  set offset [expr {[get_property $pin arrival_max_rise] - $register_mean}]
  lappend port_arrivals $offset
  if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
    set worst [list $offset [get_full_name $pin]]
  }
}
if {![llength $port_arrivals]} {
  error "no port registers found"
}
puts $report [format "port registers: %d, %.1f to %+.1f ps from the mean register clock of %.1f ps, worst %s" \
  [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] \
  $register_mean [lindex $worst 1]]
close $report
