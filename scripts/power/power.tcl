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
set base [file rootname $::env(FIGURES)]
report_activity_annotation -report_unannotated > $base.unannotated

# power
report_power
report_power -digits 4 > $base.groups
set scene [sta::cmd_scene]
set design [lrange [sta::design_power $scene] 0 3]

# units
foreach {module instance} $::env(UNITS) {
  set unit_module($instance) $module
}

proc named_unit {name} {
  set prefix [lindex [split $name .] 0]
  if {[info exists ::unit_module($prefix)]} {
    return $prefix
  }
  return ""
}

# cells that the flow added carry no unit in their names (hold and repair buffers, clock buffers), so each
# counts with the unit whose cells it drives, directly or through other added cells, and with the top
# when it reaches several units or a port
proc units_reached {instance} {
  set name [get_full_name $instance]
  if {[info exists ::units_found($name)]} {
    return $::units_found($name)
  }
  set ::units_found($name) {}
  set found {}
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_ports -quiet -of_objects $net]]} {
      lappend found top
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set unit [named_unit [get_full_name $cell]]
      if {$unit ne ""} {
        lappend found $unit
      } else {
        lappend found {*}[units_reached $cell]
      }
    }
  }
  set ::units_found($name) [lsort -unique $found]
  return $::units_found($name)
}

proc add {sums key part} {
  upvar $sums table
  if {![info exists table($key)]} {
    set table($key) {0 0 0 0 0}
  }
  set table($key) [concat [expr {[lindex $table($key) 0] + 1}] \
    [lmap sum [lrange $table($key) 1 end] value $part {expr {$sum + $value}}]]
}

foreach instance [get_cells -hierarchical *] {
  set part [lrange [sta::instance_power $instance $scene] 0 3]
  set master [get_property $instance ref_name]
  if {[string match fakeram* $master]} {
    add macro_power $master $part
    continue
  }
  set unit [named_unit [get_full_name $instance]]
  if {$unit eq ""} {
    set reached [units_reached $instance]
    set unit [expr {[llength $reached] == 1 && $reached ne "top" ? $reached : "top"}]
  }
  add unit_power $unit $part
}

set macros {0 0 0 0}
foreach master [array names macro_power] {
  set macros [lmap sum $macros value [lrange $macro_power($master) 1 end] {expr {$sum + $value}}]
}
set cells [lmap whole $design macro $macros {expr {$whole - $macro}}]

proc milliwatts {values} {
  return [lmap watts $values {format %.4f [expr {$watts * 1e3}]}]
}

set figures [open $::env(FIGURES) w]
puts $figures "cells [milliwatts $cells]"
puts $figures "macros [milliwatts $macros]"
foreach master [lsort [array names macro_power]] {
  puts $figures "macro $master [lindex $macro_power($master) 0] [milliwatts [lrange $macro_power($master) 1 end]]"
}
foreach unit [concat [lmap {module instance} $::env(UNITS) {set instance}] top] {
  if {[info exists unit_power($unit)]} {
    puts $figures "unit $unit [lindex $unit_power($unit) 0] [milliwatts [lrange $unit_power($unit) 1 end]]"
  } else {
    puts $figures "unit $unit 0 [milliwatts {0 0 0 0}]"
  }
}
puts $figures "coverage $annotated $pins [format %.2f [expr {$pins ? 100.0 * $annotated / $pins : 0}]]"
close $figures
