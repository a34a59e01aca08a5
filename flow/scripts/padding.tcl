# the search is the congestion centre, and one site of padding lowers its local density to about 50%
set units [open $::env(OUT)/1_synth.units]
while {[gets $units line] >= 0} {
  lassign $line unit instance
  if {$unit eq "pucch_search"} {
    set search [get_cells $instance.*]
    set_placement_padding -instances $search -right 1
    puts "search cells padded: [llength $search]"
  }
}
close $units
