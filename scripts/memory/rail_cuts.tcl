# counts the M1 to M2 supply cuts, and with OUT_DB set writes a copy without them for the memory trial of
# runs/027, which is no longer a valid grid
read_db $::env(IN_DB)
set block [ord::get_db_block]
set arrays 0
set cuts 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      set params [$via getViaParams]
      incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      incr arrays
      if {[info exists ::env(OUT_DB)]} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
puts "V1 arrays $arrays, cuts $cuts"
if {[info exists ::env(OUT_DB)]} {
  write_db $::env(OUT_DB)
}
