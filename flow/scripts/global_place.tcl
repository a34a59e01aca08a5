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

# one timing-driven pass, since each rebuffers the whole netlist
global_placement -timing_driven -routability_driven -timing_driven_net_reweight_overflow 64 -density $density

write_db $::env(OUT)/4_1_global_place.odb
