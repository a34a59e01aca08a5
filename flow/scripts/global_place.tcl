source flow/scripts/libraries.tcl
read_db $::env(OUT)/3_pdn.odb
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
source flow/scripts/flow_constraints.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/scripts/padding.tcl

# pins follow the first placement
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
source flow/scripts/pins.tcl

# a timing-driven pass rebuffers the whole netlist (about 30 minutes at 150,000 cells), so there is
# one, and CI leaves it out
set timing_driven {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  set timing_driven {-timing_driven -timing_driven_net_reweight_overflow 64}
}
global_placement {*}$timing_driven -routability_driven -density $density

# timing-driven placement keeps its repair buffers, which need supplies
global_connect

write_db $::env(OUT)/4_1_global_place.odb
