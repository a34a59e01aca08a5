set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc flops_fed_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $flops
}

# synchronizer stays out of scan
set synchronizer [flops_fed_by [[$block findBTerm rst_n] getNet]]
foreach first $synchronizer {
  set output [[$first findITerm QN] getNet]
  if {$output ne "NULL"} {
    lappend synchronizer {*}[flops_fed_by $output]
  }
}
set synchronizer [lsort -unique $synchronizer]
puts "synchronizer flops: [llength $synchronizer] ([join [lmap flop $synchronizer {$flop getName}] {, }])"

# swap DFFHQN for SDFH
# SI is tied to the flop's own QN until the chains are stitched, which gives the chain's load and hold check
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {$inst in $synchronizer} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [[$inst findITerm D] getNet]
  }
  [$scan_flop findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan flops: $swapped"
