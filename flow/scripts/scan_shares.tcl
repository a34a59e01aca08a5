# the scan flops, ordered by their clock leaves' centres from west to east, are cut into equal shares, one a
# chain, so chain lengths differ by one flop at most; scan.tcl stitches by these shares, and
# scripts/check_floorplan.tcl judges the chains that they give before they are stitched
proc scan_shares {total chains} {
  set shares {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend shares [list [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  }
  return $shares
}
