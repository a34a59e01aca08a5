# one corner a session, since with both loaded the fast model would take the slow clock-to-output
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
set libs [dict get [list ss $::env(SLOW_LIBS) ff $::env(FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(OUT)/6_final.odb

# write_timing_model counts an input's driving cell into every arc from that input, the clock's insertion
# delay included, so the model reads its mode's constraints without them and leaves the drivers to the
# integrating level
set views $::env(OUT)/views
set top $::env(TOP)
set file [open $views/${top}_$mode.sdc]
set constraints [read $file]
close $file
set undriven $::env(OUT)/views_${mode}_$corner.sdc
set file [open $undriven w]
foreach line [split $constraints \n] {
  if {![string match set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file
read_sdc $undriven
file delete $undriven
read_spef $::env(OUT)/6_final.spef

# OpenSTA passes no clock edge through the kit's ICG while its SE is held at 1, so with scan_en at 1 the
# shift model lost every gated register. scan_en is left free instead, and the model covers capture too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set model $views/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $model

# write_timing_model gives the supply ports as signal inputs, which no netlist has, so they become pg_pins
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      set level $voltage
    }
    GROUND {
      set type primary_ground
      set level 0.0
    }
    default continue
  }
  set pin "pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
  set pg_pin "pg_pin(\"$name\") \{\n      pg_type : $type;\n      voltage_name : \"$name\";\n    \}"
  if {![regsub $pin $text $pg_pin text]} {
    error "no pin $name in $model"
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text
set file [open $model w]
puts -nonewline $file $text
close $file
