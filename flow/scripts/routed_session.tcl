# a session on the routed database, with both corners and the constraints of the built tree
source flow/scripts/corners.tcl
read_db $::env(OUT)/5_route.odb
source flow/scripts/propagated.tcl
set reports $::env(REPORTS)
set out $::env(OUT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
