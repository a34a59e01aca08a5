# ECO on the routed database
# Timing is read on parasitics extracted from the routed wires. Where hold misses its margin at either
# corner, eco_swap.tcl (ECO_REPAIR = 2) or eco_repair.tcl (ECO_REPAIR = 1) repairs in a session of its own
# on the routed database and those parasitics.
# Where nothing misses, the routed database passes through as it is: extraction drops the router's
# patches, so a database that has been extracted is never written. eco_slew.tcl then splits the clock
# nets whose register clock pins exceed the slew target at TT.
source flow/scripts/routed_session.tcl

proc extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

extracted $out/5_eco_before.spef
lassign [slacks] setup hold
set report [open $reports/5_eco.txt w]
puts $report [format "extracted before the ECO: setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/5_eco_before_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $reports/5_eco_before_timing.txt

# port registers clocked ahead of the mean register clock by more than the limit also call for the swap ECO
source flow/scripts/port_registers.tcl
set arrivals [lmap pin [get_pins -of_objects [all_registers] -filter "is_clock"] {get_property $pin arrival_max_rise}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set early [tcl::mathfunc::min {*}[lmap pin [port_registers] {expr {[get_property $pin arrival_max_rise] - $mean}}]]
puts $report [format "port registers from %.1f ps of the mean register clock of %.1f ps" $early $mean]
set ports_early [expr {$early < -$::env(PORT_CLOCK_LIMIT_PS)}]

set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1e-12}]
if {!$::env(ECO_REPAIR)} {
  puts $report "repair is off (ECO_REPAIR = 0): the routed database passes through as it is"
  close $report
  file copy -force $out/5_route.odb $out/5_eco.odb
  file mtime $out/5_eco.odb [clock seconds]
} elseif {$hold >= $hold_margin && !($ports_early && $::env(ECO_REPAIR) == 2)} {
  puts $report "no repair needed"
  close $report
  file copy -force $out/5_route.odb $out/5_eco.odb
  file mtime $out/5_eco.odb [clock seconds]
} elseif {$::env(ECO_REPAIR) == 2} {
  puts $report "repair by threshold-voltage swaps in eco_swap.tcl"
  close $report
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $out/logs/5_eco_swap.log \
    flow/scripts/eco_swap.tcl >@ stdout 2>@ stderr
} else {
  puts $report "repair in eco_repair.tcl"
  close $report
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $out/logs/5_eco_repair.log \
    flow/scripts/eco_repair.tcl >@ stdout 2>@ stderr
}

# routed ECO on the repaired database: clock slew at TT (eco_slew.tcl), which writes 5_eco.odb only if
# it changes something. The router can stop with DRT-1231 on a pin of an untouched net that keeps its
# wires, so an ECO starts again from the database before it with the wires of the nets on those pins
# removed too. After four tries the database passes on without that ECO, and sign-off judges it.
proc routed_eco {script label} {
  global out reports
  file copy -force $out/5_eco.odb $out/5_eco_repaired.odb
  set ::env(ECO_REROUTE_PINS) {}
  set log_file $out/logs/5_[file rootname [file tail $script]].log
  for {set attempt 1} {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      -log $log_file $script >@ stdout 2>@ stderr} message]} {incr attempt} {
    set file [open $log_file]
    set log [read $file]
    close $file
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      if {$pin ni $::env(ECO_REROUTE_PINS)} {
        lappend pins $pin
      }
    }
    file copy -force $out/5_eco_repaired.odb $out/5_eco.odb
    if {$attempt >= 4 || ![llength $pins]} {
      set report [open $reports/5_eco.txt a]
      puts $report "$label stopped after $attempt tries ($message), so the database passes on without it"
      close $report
      break
    }
    set ::env(ECO_REROUTE_PINS) [concat $::env(ECO_REROUTE_PINS) $pins]
  }
  file delete $out/5_eco_repaired.odb
}
if {$::env(ECO_REPAIR)} {
  routed_eco flow/scripts/eco_slew.tcl "clock slew ECO"
}
puts [exec cat $reports/5_eco.txt]
