# the kit's cells have timing groups on output pins, which STA reports thousands of times
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
