source flow/scripts/libraries.tcl
read_db $::env(OUT)/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M8 and M9 carry the current, while M5 and M6 stay sparse to leave their tracks to signals
define_pdn_grid -name core -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# run 012 dropped 3.11% on VDD against 2%, with M5 straps of 0.12 um, M6 of 0.288 um and M7 and M8 at a
# pitch of 21.6 um, so M5 and M6 are wider and M7 and M8 twice as dense
# run 013 still dropped 2.22% on VDD, at two clock buffers in the channel between the west memories,
# whose nearest M5 strap had fallen inside the halo of a macro and left them 9 um of 0.018 um rails from
# the next one, so the M5 straps are twice as dense
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
# one V1 cut every 0.54 um of rail: the default array put a cut every 0.04 um, 4.8 million in all, and the
# detailed router kept them in every worker, a third of its memory (run 027)
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.054}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 reaches M8 through M7 straps: run 011's stacks from M5 to M8 left M6 pads 1.6 um tall (M6.W.2, 117)
# and V7 cuts in pads too small to enclose them (V7.M7.EN.1, 20)
# pdngen's default via arrays above M6 break the cut spacing rules, so the cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories
# the M4 supply stripes of each macro are picked up by denser M5 straps over it
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# check
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/3_pdn.odb
