# Reset gates of the handshake ports (design review S6)
# m_axis_tvalid and s_axis_tready are gated by the synchronized reset. Left on the reset net, their
# gates hang at the far end of the tree that repair builds for the reset's 20,000 loads, behind the
# second stage's slow clock-to-output. Here the second stage drives two buffers only: one for the
# port gates and one for the rest of the design, so the gates sit at the root of the reset tree.
# Needs $synchronizer from scan_swap.tcl.

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the second stage is the synchronizer flop that rst_n does not feed directly
set first_stages [flops_fed_by [[$block findBTerm rst_n] getNet]]
set second_stages [lmap flop $synchronizer {expr {$flop in $first_stages ? [continue] : $flop}}]
if {[llength $second_stages] != 1} {
  error "port_reset: [llength $second_stages] second synchronizer stages found, not one"
}
set second [lindex $second_stages 0]
set root [[$second findITerm QN] getNet]

# the gate of each port: the first cell back from the port that is neither buffer nor inverter
# its reset input: a pin whose net reaches the root through buffers only
set gate_pins {}
foreach port {m_axis_tvalid s_axis_tready} {
  set iterm [driver_of [[$block findBTerm $port] getNet]]
  while {$iterm ne "NULL" && ([is_buffer [$iterm getInst]] || [is_inverter [$iterm getInst]])} {
    set iterm [driver_of [[input_of [$iterm getInst]] getNet]]
  }
  if {$iterm eq "NULL"} {
    error "port_reset: no gate found behind $port"
  }
  set gate [$iterm getInst]
  set found 0
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal]} continue
    set net [$pin getNet]
    while {$net ne $root} {
      set source [driver_of $net]
      if {$source eq "NULL" || ![is_buffer [$source getInst]]} break
      set net [[input_of [$source getInst]] getNet]
    }
    if {$net eq $root} {
      lappend gate_pins $pin
      incr found
    }
  }
  if {!$found} {
    error "port_reset: the gate of $port ([$gate getName]) has no input from the reset"
  }
  puts "port_reset: $port gated by [$gate getName]"
}

# two buffers on the second stage's output
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffer [odb::dbInst_create $block $master reset_sync.port_buffer]
set tree_buffer [odb::dbInst_create $block $master reset_sync.tree_buffer]
set port_net [odb::dbNet_create $block reset_sync.port_reset]
set tree_net [odb::dbNet_create $block reset_sync.tree_reset]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tree_net
}
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $port_net
}
[$port_buffer findITerm A] connect $root
[$tree_buffer findITerm A] connect $root
[$port_buffer findITerm Y] connect $port_net
[$tree_buffer findITerm Y] connect $tree_net
puts "port_reset: [$second getName] drives [llength $gate_pins] port gate pins through reset_sync.port_buffer\
  and [expr {[llength $loads]}] other loads through reset_sync.tree_buffer"
