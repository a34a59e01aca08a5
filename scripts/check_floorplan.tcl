set settings_file flow/config.mk
set floorplan_db build/flow/2_floorplan.odb
set placed_db build/flow/4_place.odb
foreach {name variable} {FLOW_SETTINGS settings_file FLOORPLAN_DB floorplan_db PLACED_DB placed_db} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# rows of signoff/pending named check_floorplan.ITEM turn that item's failure into a listed miss
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[regexp {^check_floorplan\.(\w+)\s} "$line " -> item]} {
      lappend pending $item
    }
  }
  close $file
}

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed pending
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {$name in $pending} {
    puts "PENDING $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# flow settings
set settings {}
set file [open $settings_file]
while {[gets $file line] >= 0} {
  if {[regexp {^(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}
verdict [expr {[setting CORE_UTILIZATION] == 46}] settings_utilization "CORE_UTILIZATION = [setting CORE_UTILIZATION], target 46"
verdict [expr {[setting DIE_ASPECT] == 1.4}] settings_aspect "DIE_ASPECT = [setting DIE_ASPECT], target 1.4"
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
  set top [lindex [split [setting $name] -] end]
  verdict [expr {[regexp {^M([1-7])$} $top]}] settings_[string tolower $name] "$name = [setting $name], top signal layer M7"
}
verdict [expr {[setting POWER_PIN_LAYER] eq "M9"}] settings_supply_pins "POWER_PIN_LAYER = [setting POWER_PIN_LAYER], target M9"
# the scan target: eight chains with lengths within 5% of each other. The lengths come from SCAN_CHAINS
# and the equal shares of flow/scripts/scan_shares.tcl alone; SCAN_BAND orders the flops inside a chain
set chain_target 8
verdict [expr {[setting SCAN_CHAINS] eq $chain_target}] settings_scan_chains "SCAN_CHAINS = [setting SCAN_CHAINS], target $chain_target"

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# start utilization
set block [open_block $floorplan_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict [near $utilization 46 1.0] utilization [format "%.2f%% of the core at the floorplan (cells and macros), target 46%%" $utilization]

set block [open_block $placed_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [near $aspect 1.4 0.02] outline [format "die %.2f x %.2f um, aspect %.3f, target 1.4" [um [$die dx]] [um [$die dy]] $aspect]

# macros
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
# fakeram pins lie on the west edge of the unrotated macro
proc pin_edge {inst} {
  return [dict get {R0 west MY east MX west R180 east} [$inst getOrient]]
}
set banks [instances_of $block fakeram_256x128]
set covariance [instances_of $block fakeram7_128x64]
set estimate [instances_of $block fakeram7_64x256]
verdict [expr {[llength $banks] == 4 && [llength $covariance] == 1 && [llength $estimate] == 1}] macros_count \
  "[llength $banks] RE banks, [llength $covariance] covariance and [llength $estimate] estimate memories"

set edges [lmap bank $banks {pin_edge $bank}]
verdict [expr {$edges eq {east west east west}}] macros_bank_orientation "pin edges from west to east: $edges"
set flush 1
set span {}
foreach bank $banks {
  set box [$bank getBBox]
  set gap [um [expr {[$core yMax] - [$box yMax]}]]
  if {$gap < 0 || $gap > 0.1} {
    set flush 0
  }
  lappend span [expr {[um [expr {[$box xMin] - [$core xMin]}]] / $core_width}] [expr {[um [expr {[$box xMax] - [$core xMin]}]] / $core_width}]
}
verdict $flush macros_bank_tops "bank tops within 0.1 um below the north core edge"
set first [tcl::mathfunc::min {*}$span]
set last [tcl::mathfunc::max {*}$span]
verdict [expr {$first >= 0.05 && $last <= 0.7}] macros_bank_row [format "banks span %.2f to %.2f of the core width, target about 0.1 to 0.6" $first $last]
set channels {}
foreach {west east} $banks {
  lappend channels [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [$core yMax]]
}
set widths [lmap channel $channels {format %.2f [um [expr {[lindex $channel 2] - [lindex $channel 0]}]]}]
verdict [expr {[llength $widths] == 2 && [near [lindex $widths 0] 20 2] && [near [lindex $widths 1] 20 2]}] macros_bank_channels "pin channels $widths um, target about 20"

set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {name inst target} [list covariance [lindex $covariance 0] 0.25 estimate [lindex $estimate 0] 0.4] {
  if {$inst eq ""} continue
  set box [$inst getBBox]
  set position [expr {[um [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]] / $core_width}]
  set bottom [um [expr {[$box yMin] - [$core yMin]}]]
  set facing [expr {[pin_edge $inst] eq "east" ? $centre >= [$box xMax] : $centre <= [$box xMin]}]
  verdict [expr {[near $position $target 0.06] && $bottom >= 0 && $bottom <= 0.1 && $facing}] macros_$name \
    [format "centre at %.2f of the width (target %.2f), %.2f um above the south core edge, pins %s" $position $target $bottom [pin_edge $inst]]
}

# keep-outs
set halo [expr {0.9 * [setting MACRO_HALO] * $dbu}]
set crowded {}
foreach inst [concat $banks $covariance $estimate] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {min([$area xMax], [$box xMax] + $halo) > max([$area xMin], [$box xMin] - $halo)
        && min([$area yMax], [$box yMax] + $halo) > max([$area yMin], [$box yMin] - $halo)} {
      lappend crowded [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $crowded]}] keepouts_halo "no row within [setting MACRO_HALO] um of a macro[expr {[llength $crowded] ? ": rows reach $crowded" : ""}]"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    incr partial
  }
}
verdict [expr {$partial >= 3}] keepouts_channels "$partial partial blockages, one for each of the three pin channels"

# pins
# a pin whose centre is off its layer's tracks has no access point for the router
proc on_track {block box vertical} {
  set grid [$block findTrackGrid [$box getTechLayer]]
  if {$grid eq "NULL"} {
    return 0
  }
  if {$vertical} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {($centre - $origin) % $step == 0}]
}

set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name]} {
    set edge west
    set layers {M4 M6}
  } elseif {[string match m_axis_* $name]} {
    set edge east
    set layers {M4 M6}
  } else {
    set edge south
    set layers {M5 M7}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr count
      set side [dict get [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}]] $edge]
      if {!$side || [[$box getTechLayer] getName] ni $layers} {
        lappend misplaced "$name ([[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]], wanted $edge on $layers)"
      } elseif {![on_track $block $box [expr {$edge eq "south"}]]} {
        lappend misplaced "$name ([[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]], centre off the track grid)"
      }
    }
  }
}
verdict [expr {$count && ![llength $misplaced]}] pins "$count pin shapes[expr {[llength $misplaced] ? ", misplaced: [join $misplaced {, }]" : " on their edges, layers and tracks"}]"

# supply
set supply_pins {}
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend mesh [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
set mesh [lsort -unique $mesh]
verdict [expr {$supply_pins eq "M9"}] supply_pins "block supply pins on [join $supply_pins {, }], target M9"
verdict [expr {"M8" in $mesh && "M9" in $mesh}] supply_mesh "supply wires on [join $mesh {, }]"

# signal layers
set routed 0
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    dict incr layers [[$decoder getLayer] getName]
  }
}
if {$routed} {
  set used [lsort -dictionary [dict keys $layers]]
  set above [lmap layer $used {expr {[regexp {^M([89])$} $layer] ? $layer : [continue]}}]
  verdict [expr {![llength $above]}] routing_layers "$routed routed nets on [join $used {, }], top signal layer M7"
} else {
  verdict 1 routing_layers "no routed nets yet, so the layers are held by the settings above"
}

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
verdict [expr {$cells && $slvt <= 0.35 * $cells}] slvt_share [format "%d of %d cells SLVT (%.1f%%), at most 35%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# scan flops
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc from_reset {net block depth} {
  if {$net eq "NULL" || $depth > 4} {
    return 0
  }
  if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "rst_n"} {
    return 1
  }
  set inst [driver $net]
  if {$inst eq ""} {
    return 0
  }
  # buffers and inverters, which repair puts between the synchronizer's stages, do not count as a level
  set step 1
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set step 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [from_reset [$iterm getNet] $block [expr {$depth + $step}]]} {
      return 1
    }
  }
  return 0
}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![from_reset [[$inst findITerm D] getNet] $block 0]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $scan_flops] && ![llength $plain_flops]}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops outside the reset synchronizer without scan[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}]"

# scan chains
# a chain link may pass through repair buffers and inverters, and shares its net with functional loads
proc from_scan_enable {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc chain_successor {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
      # scan_out passes an AND gate that scan_en opens
      if {[string match AND2* $master] && [$iterm isInputSignal]} {
        set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
        if {[from_scan_enable [[$inst findITerm $other] getNet]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return {}
}
set lengths {}
set broken {}
for {set index 0} {$index < $chain_target} {incr index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$length <= [llength $scan_flops]} {
    lassign [chain_successor $net] kind object
    if {$kind eq "port"} {
      set ended [expr {$object eq "scan_out\[$index\]"}]
      break
    } elseif {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      break
    }
  }
  if {$ended} {
    lappend lengths $length
  } else {
    lappend broken scan_in\[$index\]
  }
}
proc balanced {lengths} {
  global chain_target
  if {[llength $lengths] != $chain_target || ![llength $lengths]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$lengths] <= 1.05 * [tcl::mathfunc::min {*}$lengths]}]
}
if {[info exists ::env(SCAN_STITCHED)] && !$::env(SCAN_STITCHED)} {
  # before stitching, the chains that the flow's shares will give these scan flops are judged, and the
  # stitched chains are walked by make check-final
  source [file join [file dirname [info script]] .. flow scripts scan_shares.tcl]
  set chains [setting SCAN_CHAINS]
  set total [llength $scan_flops]
  if {[string is integer -strict $chains] && $chains > 0} {
    set planned [lmap share [scan_shares $total $chains] {expr {[lindex $share 1] - [lindex $share 0] + 1}}]
  } else {
    set planned {}
  }
  set ports 0
  for {set index 0} {$index < $chain_target} {incr index} {
    if {[$block findBTerm scan_in\[$index\]] ne "NULL" && [$block findBTerm scan_out\[$index\]] ne "NULL"} {
      incr ports
    }
  }
  set shortest [expr {[llength $planned] ? [tcl::mathfunc::min {*}$planned] : 0}]
  set longest [expr {[llength $planned] ? [tcl::mathfunc::max {*}$planned] : 0}]
  verdict [expr {[balanced $planned] && [tcl::mathop::+ 0 {*}$planned] == $total && $total && $ports == $chain_target}] \
    scan_plan "[llength $planned] planned chains of $shortest to $longest flops ($total scan flops), $ports of $chain_target scan_in and scan_out pairs, target $chain_target chains within 5%"
  puts "SKIP scan_chains: the chains are stitched after the clock tree, so make check-final walks them"
} elseif {[llength $broken]} {
  verdict 0 scan_chains "[llength $broken] of $chain_target chains do not run from scan_in to scan_out ([join $broken {, }])"
} else {
  set total [tcl::mathop::+ {*}$lengths]
  verdict [expr {[balanced $lengths] && $total == [llength $scan_flops]}] scan_chains \
    "$chain_target chains of $lengths flops ($total of [llength $scan_flops]), lengths within 5%"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
