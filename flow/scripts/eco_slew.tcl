# clock slew ECO on the routed database, called by eco.tcl after the swap ECO
# Sign-off holds every register clock pin to CLOCK_SLEW_LIMIT_PS at TT. Where the routed wires leave
# sinks of a clock net above ECO_SLEW_TARGET_PS, the net's driver gets a copy beside those sinks, fed
# from the driver's own input so that their clock keeps its arrival, and the sinks move to it. Only the
# new buffers are placed, and only the nets whose pins changed are routed again.
set out $::env(OUT)
set reports $::env(REPORTS)
suppress_message STA 1212
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $out/5_eco.odb
source flow/scripts/propagated.tcl
read_spef $out/5_eco_before.spef
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set target $::env(ECO_SLEW_TARGET_PS)

proc slow_sinks {target} {
  set nets [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      dict lappend nets [[$iterm getNet] getName] [list $iterm $slew]
    }
  }
  return $nets
}

proc worst_slew {} {
  set worst 0.0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set report [open $reports/5_eco.txt a]
set nets [slow_sinks $target]
puts $report [format "clock slew ECO: worst register clock slew %.1f ps at TT, %d nets with sinks over %.1f ps" \
  [worst_slew] [dict size $nets] $target]
if {![dict size $nets]} {
  close $report
  exit
}

# the nets that change lose their wires
global_route -start_incremental
set changed [dict create]
set index 0
dict for {name sinks} $nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts $report "net $name: driver is not a buffer, left as it is"
    continue
  }
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set input [[$driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] clkslew_$index]
  set copy_net [odb::dbNet_create $block clknet_slew_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $copy setPlacementStatus PLACED
  puts $report [format "net %s: %d of %d sinks over %.1f ps (worst %.1f ps) move to clkslew_%d, a %s beside them" \
    $name [llength $sinks] $fanout $target \
    [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]] $index [[$driver getMaster] getName]]
  foreach changed_net [list $net $input $copy_net] {
    dict set changed [$changed_net getName] $changed_net
  }
  incr index
}

# only the new buffers move in legalization, and a site on each side keeps them off their neighbours' pins
set_placement_padding -instances [get_cells clkslew_*] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkslew_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# pins on which an earlier try of the router stopped without an access point, with the nets that hold them
foreach pin $::env(ECO_REROUTE_PINS) {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  dict set changed [$net getName] $net
  puts $report "[$net getName] is routed again, since the router found no access point on $pin"
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report [format "clock slew ECO: %d buffers, %d nets routed again, worst register clock slew %.1f ps at TT before routing" \
  $index [dict size $changed] [worst_slew]]
close $report
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/5_eco_drc.rpt -verbose 1

write_db $out/5_eco.odb
