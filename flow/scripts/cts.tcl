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

# each memory gets a buffer of its own beside the leaf buffer that stands nearest its clock pin, fed
# from the same net. Run 012 hung each memory's 25 fF pin on that leaf net itself, and 18 flops on those
# leaves saw a clock slew of up to 129 ps at TT. Only the ungated tree is searched, because a leaf
# behind a unit's clock gate would clock a memory only while that unit is enabled (run 011 hung all six
# on gated leaves, and the final netlist failed every bench run in gate simulation).
set leaves {}
set ungated [list $clock_net]
set seen [dict create [$clock_net getName] 1]
while {[llength $ungated]} {
  set net [lindex $ungated 0]
  set ungated [lrange $ungated 1 end]
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      incr flops
    } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
      # the tree's buffers lead on; clock gates and every other cell end the search
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend ungated $next
        }
      }
    }
  }
  if {$driver ne "" && $flops && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver]
  }
}
puts "leaves of the ungated tree: [llength $leaves]"

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set index 0
foreach iterm $memory_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf found for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set memory_net [odb::dbNet_create $block clknet_memory_$index]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $memory_net
  $iterm connect $memory_net
  # placed beside the leaf buffer, so that the net ahead of it gains no wire and the memory is clocked
  # at that leaf's latency, and legalized below
  lassign [$best getLocation] buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "memory %s clocked by %s from %s, beside the leaf buffer %s (%.1f um from the pin)" \
    [$inst getName] [$buffer getName] [$parent getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source flow/scripts/propagated.tcl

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
