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

# register tree delay chain
# the tree builder levels the ungated registers with the gated ones by a chain of delay buffers ahead
# of their tree, but its model misses most of the long last stage of that tree, which left them 50 ps
# late on run 019's placement and the ingress port registers up to 62 ps from the mean. Buffers are
# taken out of the chain, every other one from the clock pin on, until the two means meet.
source flow/scripts/propagated.tcl
estimate_parasitics -placement

proc register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set chain {}
set net $clock_net
while {1} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} break
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
set ungated_pins [register_pins $clock_net]
set ungated_names [lmap pin $ungated_pins {get_full_name $pin}]
set all_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set ungated_mean [mean_of [lmap pin $ungated_pins {get_property $pin arrival_max_rise}]]
set gated_arrivals {}
set lookup [dict create]
foreach name $ungated_names { dict set lookup $name 1 }
foreach pin $all_pins {
  if {![dict exists $lookup [get_full_name $pin]]} {
    lappend gated_arrivals [get_property $pin arrival_max_rise]
  }
}
set gated_mean [mean_of $gated_arrivals]
if {[llength $chain] > 1} {
  set first [get_property [get_pins "[[lindex $chain 0] getName]/Y"] arrival_max_rise]
  set last [get_property [get_pins "[[lindex $chain end] getName]/Y"] arrival_max_rise]
  set stage [expr {($last - $first) / ([llength $chain] - 1)}]
  set remove [expr {min(int(round(($ungated_mean - $gated_mean) / $stage)), [llength $chain] / 2)}]
} else {
  set stage 0.0
  set remove 0
}
puts [format "ungated registers %d at %.1f ps, gated %d at %.1f ps, chain of %d delay buffers at %.1f ps: %d taken out" \
  [llength $ungated_pins] $ungated_mean [llength $gated_arrivals] $gated_mean [llength $chain] $stage $remove]
for {set index 0} {$index < $remove} {incr index} {
  set buffer [lindex $chain [expr {2 * $index}]]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
estimate_parasitics -placement

# registers above the leaves
# the tree builder hangs a few registers on nets that also drive the next level's buffers, where they see
# the whole net's wire: run 020's sign-off had chest.pushed on a third-level net of the ungated tree that
# spans 140 um (83.8 ps of clock edge at TT) and combine.soft_values[349] on the first net behind combine's
# output gate (72.3 ps). The registers of each such net move to a leaf buffer of their own, placed at
# their centre and fed from that net. So do the registers of a leaf whose clock edge at SS on the
# placement's wires exceeds CTS_LEAF_SLEW_PS: on run 019's placement a third-level buffer of sched's gate
# clocked six registers 17 um away at 56 ps at TT (61 ps at SS), and a leaf of egress's gate three
# registers 18 um away at 63 ps at TT, while its sinks within 10 um saw under 36 ps.
set leaf_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
proc sink_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set nets [list $clock_net]
set seen [dict create [$clock_net getName] 1]
set moved 0
set leaf_index 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      incr branches
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} continue
  if {$branches == 0} {
    # a leaf: only its registers whose clock edge the placement's wires put above the limit move
    set far {}
    foreach iterm $registers {
      if {[get_property [get_pins [sink_pin $iterm]] slew_max] > $::env(CTS_LEAF_SLEW_PS)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} continue
    set registers $far
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf [odb::dbInst_create $block $leaf_master clkbuf_regs_$leaf_index]
  set leaf_net [odb::dbNet_create $block clknet_regs_$leaf_index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  puts "registers above the leaves: [llength $registers] on [$net getName] ($branches branches) moved to clkbuf_regs_$leaf_index"
  incr moved [llength $registers]
  incr leaf_index
}
puts "registers above the leaves: $moved on $leaf_index nets"
estimate_parasitics -placement

# memory clocks
# each memory gets a buffer of its own, fed from a net of the ungated tree and placed beside that net's
# driver, so that its pin sees the mean register arrival less MEMORY_CLOCK_LEAD_PS at SS. The macro asks
# for 50 ps of hold on its inputs and gives its data 218 ps after the clock, so an early memory clock
# needs no hold buffers on the inputs and leaves the read paths more time (run 017 clocked the memories
# 40 to 110 ps after the registers and repair put about 10,000 hold buffers ahead of them). Only the
# ungated tree is searched, because a net behind a unit's clock gate would clock a memory only while
# that unit is enabled (run 011, which failed every bench run in gate simulation).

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


# taps
# each sink's tap is chosen from the driver arrival plus 55 ps for its two buffers and a wire delay per um
# of distance to the pin, which starts at 0.4 ps/um and is measured again for each sink after every
# timing of the whole set. The best tap that was timed is kept.
proc distance_um {driver x y} {
  lassign [$driver getLocation] driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_arrival {iterm} {
  return [get_property [get_pins [sink_name $iterm]] arrival_max_rise]
}

proc choose_taps {sinks taps} {
  for {set round 0} {$round < 4} {incr round} {
    set placed {}
    foreach sink $sinks {
      set choice ""
      foreach tap $taps {
        lassign $tap net driver
        set distance [distance_um $driver [dict get $sink x] [dict get $sink y]]
        set guess [expr {[driver_arrival $driver] + 55.0 + [dict get $sink slope] * $distance}]
        if {$choice eq "" || abs($guess - [dict get $sink target]) < [lindex $choice 0]} {
          set choice [list [expr {abs($guess - [dict get $sink target])}] $net $driver]
        }
      }
      lassign $choice error net driver
      set buffer [dict get $sink buffer]
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      lassign [$driver getLocation] buffer_x buffer_y
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      dict set sink tap [list $net $driver]
      lappend placed $sink
    }
    set sinks $placed
    estimate_parasitics -placement
    set measured {}
    foreach sink $sinks {
      lassign [dict get $sink tap] net driver
      set arrival [sink_arrival [dict get $sink probe]]
      set distance [distance_um $driver [dict get $sink x] [dict get $sink y]]
      if {$distance > 1.0} {
        dict set sink slope [expr {max(0.0, ($arrival - [driver_arrival $driver] - 55.0) / $distance)}]
      }
      set best [dict get $sink best]
      if {$best eq "" || abs($arrival - [dict get $sink target]) < abs([lindex $best 0] - [dict get $sink target])} {
        dict set sink best [list $arrival $net $driver]
      }
      puts [format "round %d: %s from %s, %.1f ps at SS" $round [sink_name [dict get $sink iterm]] [$net getName] $arrival]
      lappend measured $sink
    }
    set sinks $measured
  }
  foreach sink $sinks {
    lassign [dict get $sink best] arrival net driver
    set buffer [dict get $sink buffer]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lassign [$driver getLocation] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    puts [format "sink %s clocked by %s from %s beside %s: %.1f ps at SS, target %.1f" \
      [sink_name [dict get $sink iterm]] [$buffer getName] [$net getName] [$driver getName] $arrival [dict get $sink target]]
  }
  estimate_parasitics -placement
}

# a sink gets a buffer beside its tap and a second one at its pin, which keeps the long wire off the pin
# (a memory clock pin of 25 fF saw up to 300 ps of clock edge at SS with one buffer beside the tap)
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set pin_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set dbu [$block getDbUnitsPerMicron]

proc tap_sink {iterm name target {probe ""}} {
  global block buffer_master pin_master
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set tap_net [odb::dbNet_create $block clknet_$name]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  set pin_buffer [odb::dbInst_create $block $pin_master clkbuf_${name}_pin]
  set pin_net [odb::dbNet_create $block clknet_${name}_pin]
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm A] connect $tap_net
  [$pin_buffer findITerm Y] connect $pin_net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $pin_net
  $pin_buffer setLocation $pin_x $pin_y
  $pin_buffer setPlacementStatus PLACED
  if {$probe eq ""} {
    set probe $iterm
  }
  return [dict create iterm $iterm probe $probe buffer $buffer x $pin_x y $pin_y slope 0.4 target $target tap "" best ""]
}

set memories {}
set index 0
foreach iterm $memory_pins {
  lappend memories [tap_sink $iterm memory_$index $target]
  incr index
}
choose_taps $memories $taps

# port registers
# sign-off holds the registers on the data ports within 5% of the period (47 ps) of the mean register
# clock. The west leaves of the ungated tree and the reset synchronizer came up to 36 ps late on run
# 019's placement, 11 ps inside that limit before extraction and derating. A leaf that clocks a port
# register more than PORT_CLOCK_LIMIT_PS late gets its input from a tap of its own, timed at its latest
# port register, since the sharper edge from the tap also speeds the leaf buffer (by about 30 ps there),
# and a port register that is still late gets a tap itself.
# Moving those leaves one level up the tree instead loaded that level and made the rest of it 36 ps later.
source flow/scripts/port_registers.tcl

proc late_ports {limit} {
  global register_mean
  set late {}
  foreach pin [port_registers] {
    set offset [expr {[get_property $pin arrival_max_rise] - $register_mean}]
    if {$offset > $limit} {
      lappend late [list $pin $offset]
    }
  }
  return $late
}

set limit $::env(PORT_CLOCK_LIMIT_PS)
set leaves [dict create]
foreach late [late_ports $limit] {
  lassign $late pin offset
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach iterm [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getITerms] {
    set leaf [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$leaf getMaster] getName]]} {
      if {![dict exists $leaves $leaf] || [lindex [dict get $leaves $leaf] 0] < $offset} {
        dict set leaves $leaf [list $offset [$inst findITerm [get_property $pin lib_pin_name]]]
      }
    }
  }
}
set sinks {}
set index 0
dict for {leaf latest} $leaves {
  lappend sinks [tap_sink [$leaf findITerm A] port_leaf_$index $register_mean [lindex $latest 1]]
  incr index
}
if {[llength $sinks]} {
  choose_taps $sinks $taps
}

set sinks {}
set index 0
foreach late [late_ports $limit] {
  lassign $late pin offset
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lappend sinks [tap_sink [$inst findITerm [get_property $pin lib_pin_name]] port_$index $register_mean]
  incr index
}
if {[llength $sinks]} {
  choose_taps $sinks $taps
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
