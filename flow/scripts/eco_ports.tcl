# input port buffers on the routed database, called by eco.tcl after the swap ECO
# Sign-off wants a buffer between every switching input port and the logic. The scan stage joins each
# scan_in port straight to the first flop of its chain, and in runs 019 and 020 only hold repair had put
# a buffer there; in run 022 scan_in[4] kept none (electrical, port_buffers). Each input port whose net
# reaches any cell but a buffer gets a PASS_BUFFER beside its pin that drives all of those loads. Only
# the new buffers are placed, and only the port nets and the new nets are routed again.
set out $::env(OUT)
set reports $::env(REPORTS)
source flow/scripts/corners.tcl
read_db $out/5_eco.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set report [open $reports/5_eco.txt a]
lassign $::env(PASS_BUFFER) buffer_name buffer_input buffer_output
set master [[ord::get_db] findMaster $buffer_name]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    lappend ports [list $bterm $net $loads]
  }
}
puts $report "port buffer ECO: [llength $ports] input ports reach logic with no buffer"
if {![llength $ports]} {
  close $report
  exit
}

global_route -start_incremental
set changed [dict create]
set index 0
foreach port $ports {
  lassign $port bterm net loads
  set buffer [odb::dbInst_create $block $master port_buffer_$index]
  set buffered [odb::dbNet_create $block port_buffered_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $buffered
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "port [$bterm getName]: port_buffer_$index ($buffer_name) beside the pin drives [llength $loads] loads"
  dict set changed [$net getName] $net
  dict set changed [$buffered getName] $buffered
  incr index
}

# only the new buffers move in legalization, and a site on each side keeps them off their neighbours' pins
set_placement_padding -instances [get_cells port_buffer_*] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_buffer_* [$inst getName]]} {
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
puts $report "port buffer ECO: $index buffers, [dict size $changed] nets routed again"
close $report
global_route -end_incremental -congestion_report_file $reports/5_eco_ports_congestion.rpt

detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/5_eco_ports_drc.rpt -verbose 1

write_db $out/5_eco.odb
