# writes a copy of a database with one fault that the floorplan check must report
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(DAMAGE)

if {$fault eq "slvt"} {
  # two cells in five move to their SLVT twin
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_[LR]$} $name -> base]} continue
    if {[incr count] % 5 > 1} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
} elseif {$fault eq "chain"} {
  # the fifth flop of chain 3 loses its scan input
  # the chain is followed through buffers, which repair puts on the port and between flops
  proc next_flop {net} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set flop [next_flop [$output getNet]]
            if {$flop ne ""} {
              return $flop
            }
          }
        }
      }
    }
    return ""
  }
  set net [[$block findBTerm scan_in\[3\]] getNet]
  for {set step 0} {$step < 5} {incr step} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "chain 3 ends after $step flops"
    }
    set net [[$flop findITerm QN] getNet]
  }
  [$flop findITerm SI] disconnect
} elseif {$fault eq "layer"} {
  # one signal net gets a wire on M8
  # a routed net loses its wire first: a second wire on one net crashes OpenROAD
  set net [[$block findBTerm scan_in\[0\]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[$db getTech] findLayer M8] ROUTED
  $encoder addPoint 20000 20000
  $encoder addPoint 40000 20000
  $encoder end
} elseif {$fault eq "plain"} {
  # a plain flop with no scan input joins the design beside the synchronizer, fed from a scan flop
  set source ""
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set source $inst
      break
    }
  }
  set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] damage_plain_flop]
  lassign [$source getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  [$flop findITerm D] connect [[$source findITerm QN] getNet]
  [$flop findITerm CLK] connect [[$source findITerm CLK] getNet]
} elseif {$fault eq "track"} {
  # the clk pin moves a quarter of an M5 pitch off its track
  foreach pin [[$block findBTerm clk] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {[$box xMin] + 12}]
    set y [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create [$block findBTerm clk]]
  odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $pin setPlacementStatus PLACED
} else {
  error "unknown fault $fault"
}
write_db $::env(DAMAGE_OUT)
