# the kit's cells have timing groups on output pins, which STA reports thousands of times
sta::suppress_msg 1212

# typical corner
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pucch_rx
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

# activity
set scope pucch_rx_power/bench/dut
if {[info exists ::env(SCOPE)]} {
  set scope $::env(SCOPE)
}
read_vcd -scope $scope $::env(VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set pins 0
foreach {origin count} $annotation {
  if {$origin eq "vcd"} {
    set annotated $count
  }
  incr pins $count
}
report_activity_annotation -report_unannotated > [file rootname $::env(FIGURES)].unannotated

# power
report_power
set scene [sta::cmd_scene]
set design [lrange [sta::design_power $scene] 0 3]
set macros {0 0 0 0}
foreach instance [get_cells -hierarchical *] {
  if {[string match fakeram* [get_property $instance ref_name]]} {
    set macros [lmap sum $macros part [sta::instance_power $instance $scene] {expr {$sum + $part}}]
  }
}
set cells [lmap whole $design macro $macros {expr {$whole - $macro}}]

set figures [open $::env(FIGURES) w]
puts $figures "cells [lmap watts $cells {format %.4f [expr {$watts * 1e3}]}]"
puts $figures "macros [lmap watts $macros {format %.4f [expr {$watts * 1e3}]}]"
puts $figures "coverage $annotated $pins [format %.2f [expr {$pins ? 100.0 * $annotated / $pins : 0}]]"
close $figures
