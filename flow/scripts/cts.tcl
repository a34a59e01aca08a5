source flow/scripts/corners.tcl
read_db $::env(OUT)/4_place.odb
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
set reports $::env(REPORTS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# memory clock pins
# the tree builder would give the six macros a tree of their own and clock them well ahead of the
# flops, so their pins leave the clock net here and join the register tree once it is built
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "memory clock pins taken off the clock net: [llength $memory_pins]"

# tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# memory clocks
# each memory gets a buffer of its own, fed from a net of the ungated tree and placed beside that net's
# driver, so that its pin sees the mean register arrival less MEMORY_CLOCK_LEAD_PS at SS. The macro asks
# for 50 ps of hold on its inputs and gives its data 218 ps after the clock, so an early memory clock
# needs no hold buffers on the inputs and leaves the read paths more time (run 017 clocked the memories
# 40 to 110 ps after the registers and repair put about 10,000 hold buffers ahead of them). Only the
# ungated tree is searched, because a net behind a unit's clock gate would clock a memory only while
# that unit is enabled (run 011, which failed every bench run in gate simulation).
source flow/scripts/propagated.tcl
estimate_parasitics -placement

set taps {}
set ungated [list $clock_net]
set seen [dict create [$clock_net getName] 1]
while {[llength $ungated]} {
  set net [lindex $ungated 0]
  set ungated [lrange $ungated 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend taps [list $net $inst]
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend ungated $next
        }
      }
    }
  }
}
puts "nets of the ungated tree: [llength $taps]"

set arrivals [lmap pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  get_property $pin arrival_max_rise
}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - $::env(MEMORY_CLOCK_LEAD_PS)}]
puts [format "register clock arrival at SS: mean %.1f ps over %d pins, memory target %.1f ps" \
  $register_mean [llength $arrivals] $target]

proc driver_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
}

proc memory_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
}

# the first guess takes 30 ps for the buffer and 0.4 ps/um for its wire to the pin, and the three nearest
# guesses are timed with the buffer in place
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach iterm $memory_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set guesses {}
  foreach tap $taps {
    lassign $tap net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    set guess [expr {[driver_arrival $driver] + 30.0 + 0.4 * $distance}]
    lappend guesses [list [expr {abs($guess - $target)}] $net $driver]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set memory_net [odb::dbNet_create $block clknet_memory_$index]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  $iterm connect $memory_net
  set best ""
  foreach guess [lrange [lsort -real -index 0 $guesses] 0 2] {
    lassign $guess error net driver
    [$buffer findITerm A] connect $net
    lassign [$driver getLocation] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [memory_arrival $inst]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net $driver]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best arrival net driver
  [$buffer findITerm A] connect $net
  lassign [$driver getLocation] buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  puts [format "memory %s clocked by %s from %s beside %s: %.1f ps at SS, target %.1f" \
    [$inst getName] [$buffer getName] [$net getName] [$driver getName] $arrival $target]
  incr index
}

estimate_parasitics -placement
sta::redirect_file_begin $reports/4_cts_clock.txt
foreach corner {slow fast} {
  puts "clock at the $corner corner"
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
sta::redirect_file_end

# clock nets and the memory pins that joined them
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT)/4_cts.odb
