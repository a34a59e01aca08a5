# the kit's cells have timing groups on output pins, which STA reports thousands of times
suppress_message STA 1212

# timing repair sees the slow and the fast corner together
# the SRAM views exist only at the typical corner, so both corners read them
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
