source flow/scripts/corners.tcl
read_db $::env(OUT)/5_groute.odb
set reports $::env(REPORTS)
if {![grt::have_routes]} {
  error "5_groute.odb holds no global routes"
}

# detailed route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/5_route_drc.rpt -verbose 1

# the kit has no antenna rules, so this only confirms that nothing is found
check_antennas -report_file $reports/5_route_antennas.txt

write_db $::env(OUT)/5_route.odb
