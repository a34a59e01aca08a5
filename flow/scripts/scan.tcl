source flow/scripts/corners.tcl
read_db $::env(OUT)/4_cts.odb
source flow/scripts/propagated.tcl
set reports $::env(REPORTS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# scan flops and their clock leaves
set flops {}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set leaf [[$inst findITerm CLK] getNet]
    lappend flops [list $x $y $inst $leaf]
    dict lappend leaves $leaf [list $x $y]
  }
}
set total [llength $flops]
set centre {}
foreach leaf [dict keys $leaves] {
  set points [dict get $leaves $leaf]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set centre $leaf [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# chains by location and clock leaf
# Flops that share a leaf of the tree share its whole path, so a shift between them sees neither
# skew nor the 5% derate on separate branches. Each leaf's flops therefore stay together in a chain,
# and the leaves are ordered by their centres. The core is cut into as many vertical stripes as
# chains, each with an equal share of the flops, and a chain climbs the west half of its stripe
# and comes back down the east half, so that it starts and ends near its pins on the south edge.
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
proc leaf_order {flops centre band descending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst leaf
    lassign [dict get $centre $leaf] leaf_x leaf_y
    set row [expr {$leaf_y / $band}]
    set along [expr {$row % 2 ? -$leaf_x : $leaf_x}]
    set inner [expr {(($y / $band) % 2) ? -$x : $x}]
    lappend keyed [list $row $along [$leaf getName] [expr {$y / $band}] $inner $flop]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -integer -index 3 $order $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $order $keyed]
  return [lmap entry $keyed {lindex $entry end}]
}
proc by_leaf_x {flops centre} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst leaf
    lappend keyed [list [lindex [dict get $centre $leaf] 0] [$leaf getName] $flop]
  }
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry end}]
}

source flow/scripts/scan_shares.tcl
set by_x [by_leaf_x $flops $centre]
set orders {}
foreach share [scan_shares $total $chains] {
  lassign $share first last
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up [leaf_order [lrange $stripe 0 [expr {$half - 1}]] $centre $band 0]
  set down [leaf_order [lrange $stripe $half end] $centre $band 1]
  lappend orders [lmap flop [concat $up $down] {lindex $flop 2}]
}

# stitching
# SDFH has only QN, so each flop passes on the inverse of what it holds
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set removed {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  # scan_in enters through a buffer beside the chain's first flop, so that the port meets no flop
  # directly (run 022: hold repair left scan_in[4] without one, which failed sign-off's port buffers)
  set port_net [port_net $block scan_in\[$chain\]]
  set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(PASS_BUFFER) 0]] scan_in_buffer_$chain]
  lassign [[lindex $order 0] getLocation] x y
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm [lindex $::env(PASS_BUFFER) 1]] connect $port_net
  [$input_buffer findITerm [lindex $::env(PASS_BUFFER) 2]] connect $previous
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port was tied low through a buffer until the chain reached it. The old net keeps the port's
  # name, so it goes with its drivers, or the written netlist would drive the port twice
  set output [$block findBTerm scan_out\[$chain\]]
  set tied [$output getNet]
  $output disconnect
  while {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }

  # scan_out stays low in functional mode, where the last flop of a chain may hold no reset value
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] scan_out_gate_$chain]
  lassign [[lindex $order end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  # a buffer drives the port, so the gate sees one known load (run 011: no buffer at scan_out)
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(PASS_BUFFER) 0]] scan_out_buffer_$chain]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [lindex $::env(PASS_BUFFER) 1]] connect $gated
  set port [odb::dbNet_create $block scan_out\[$chain\]]
  [$buffer findITerm [lindex $::env(PASS_BUFFER) 2]] connect $port
  $output connect $port
  lappend lengths [llength $order]
}

# rst_n enters through a buffer of its own ahead of the synchronizer's first stage (run 011: no buffer at
# rst_n). The port keeps its net, whose loads move to the buffer's output.
set reset_port [[$block findBTerm rst_n] getNet]
set reset_loads [$reset_port getITerms]
set reset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(PASS_BUFFER) 0]] reset_sync.input_buffer]
lassign [[[lindex $reset_loads 0] getInst] getLocation] x y
$reset_buffer setLocation $x $y
$reset_buffer setPlacementStatus PLACED
set reset_buffered [odb::dbNet_create $block reset_sync.rst_n_buffered]
foreach iterm $reset_loads {
  $iterm disconnect
  $iterm connect $reset_buffered
}
[$reset_buffer findITerm [lindex $::env(PASS_BUFFER) 1]] connect $reset_port
[$reset_buffer findITerm [lindex $::env(PASS_BUFFER) 2]] connect $reset_buffered
puts "rst_n: [llength $reset_loads] loads behind reset_sync.input_buffer"
puts "scan chains: $chains, lengths [join $lengths {, }], constant drivers removed: [llength $removed]"

# drivers for the new port loads
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

set report [open $reports/4_scan.txt w]
puts $report "scan flops $total in $chains chains"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set length 0.0
  set previous ""
  set changes 0
  set previous_leaf ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr changes
    }
    set previous_leaf $leaf
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  puts $report [format "chain %d: %d flops, %.0f um of flop-to-flop distance, %d changes of clock leaf" \
    $chain [llength $order] [expr {$length / $dbu}] $changes]
}
close $report
puts [exec cat $reports/4_scan.txt]

write_db $::env(OUT)/4_scan.odb
