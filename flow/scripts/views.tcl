# one corner a session, since with both loaded the fast model would take the slow clock-to-output
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
set libs [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(OUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
read_spef $::env(OUT)/6_final.spef

# the model leaves the input drivers to the integrating level, which would otherwise count them twice
set_drive 0 [all_inputs]

set views $::env(OUT)/views
file mkdir $views
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
