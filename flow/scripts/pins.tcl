set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ingress {}
set egress {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name]} {
    lappend ingress $name
  } elseif {[string match m_axis_* $name]} {
    lappend egress $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $ingress -region left:*
set_io_pin_constraint -pin_names $egress -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*

# the clock enters the south edge east of the estimate memory, below the middle of the registers, so
# the tree's root wire is short (run 017 had it at x = 47 um and spent 90 ps on the way to the root)
# place_pin takes the centre of the pin shape and does not snap it, so the centre is given on an M5 track
# (0.012 + n x 0.048 um) and 0.042 um inside the edge; at x = 150 the router found no access to the pin
place_pin -pin_name clk -layer M5 -location {150.012 0.042} -pin_size {0.024 0.084}

# the south edge in front of the memories stays free
set keep_clear [list -exclude top:*]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [[$block getCoreArea] yMin]} {
    set left [expr {[$box xMin] / double($dbu) - $::env(MACRO_HALO)}]
    set right [expr {[$box xMax] / double($dbu) + $::env(MACRO_HALO)}]
    lappend keep_clear -exclude bottom:$left-$right
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} {*}$keep_clear
