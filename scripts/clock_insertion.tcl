# clock arrival at the register and memory clock pins of one corner
suppress_message STA 1212
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
source flow/scripts/port_registers.tcl

proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set registers {}
set memories {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lappend memories [midway $pin]
  } else {
    lappend registers [list [midway $pin] [get_full_name $pin]]
  }
}
set arrivals [lmap register $registers {lindex $register 0}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sorted [lsort -real -index 0 $registers]
set ports [lmap pin [port_registers] {expr {[midway $pin] - $mean}}]
puts [format "%s: registers %d, mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" $::env(CORNER) \
  [llength $registers] $mean {*}[lindex $sorted 0] {*}[lindex $sorted end]]
puts [format "%s: memory clock pins %.1f to %.1f ps" $::env(CORNER) [tcl::mathfunc::min {*}$memories] \
  [tcl::mathfunc::max {*}$memories]]
puts [format "%s: port registers %d, %.1f to %.1f ps from the mean" $::env(CORNER) [llength $ports] \
  [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
