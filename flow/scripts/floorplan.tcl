source flow/scripts/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(OUT)/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC)
set reports $::env(REPORTS)

# netlist timing without wires
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/1_synth_timing.txt
report_tns -digits 1 >> $reports/1_synth_timing.txt
report_wns -digits 1 >> $reports/1_synth_timing.txt

# longest stage into each unit's flops
set stages [open $reports/1_synth_stages.txt w]
puts $stages [format "%-16s%-14s%12s  %s" Unit Instance "Stage ps" Endpoint]
set units [open $::env(OUT)/1_synth.units]
while {[gets $units line] >= 0} {
  lassign $line unit instance
  set pins [get_pins -quiet $instance.*/D]
  if {![llength $pins]} continue
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts $stages [format "%-16s%-14s%12.1f  %s" $unit $instance $arrival \
    [get_full_name [get_property $path endpoint]]]
}
close $units
close $stages

source flow/scripts/scan_swap.tcl

# cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the die was derived at RTL freeze from the first synthesis at 46% utilization and 1.4:1, and is fixed
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)
set channels {}

# RE banks
# pairs face their pin edges across a shared channel, and the pairs stand back to back
set banks [instances_of fakeram_256x128]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set x [expr {$x0 + 0.1 * $core_width}]
# place_macro puts pins on track and may round up by part of the M4 pitch, so the row starts one pitch lower
set y [expr {$y1 - $bank_height - 0.048}]
foreach {west east} $banks {
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  lappend channels [list [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $channel}] $y1]
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $bank_width + 2 * $halo}]
}

# covariance and estimate memories
# both face the centre from the south edge, pushed apart where needed to keep a pin channel
set covariance [lindex [instances_of fakeram7_128x64] 0]
set estimate [lindex [instances_of fakeram7_64x256] 0]
lassign [size_of $covariance] covariance_width covariance_height
lassign [size_of $estimate] estimate_width estimate_height
set covariance_x [expr {$x0 + 0.25 * $core_width - $covariance_width / 2}]
set estimate_x [expr {$x0 + 0.4 * $core_width - $estimate_width / 2}]
set shortfall [expr {$covariance_x + $covariance_width + $channel - $estimate_x}]
if {$shortfall > 0} {
  set covariance_x [expr {$covariance_x - $shortfall / 2}]
  set estimate_x [expr {$estimate_x + $shortfall / 2}]
}
place_macro -macro_name [$covariance getName] -location [list $covariance_x $y0] -orientation MY
place_macro -macro_name [$estimate getName] -location [list $estimate_x $y0] -orientation MY
lappend channels [list [expr {$covariance_x + $covariance_width}] $y0 $estimate_x [expr {$y0 + $covariance_height}]]

foreach inst [concat $banks $covariance $estimate] {
  $inst setPlacementStatus FIRM
}

# pin channels
# a partial blockage leaves half of each channel to cells, so the macro pins stay routable
foreach box $channels {
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setMaxDensity 50
}

# keep-outs and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# pins
source flow/scripts/pins.tcl

# report
set core_area [expr {$core_width * $core_height}]
set report [open $reports/2_floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $reports/2_floorplan.txt]

# the port gates' own reset driver, after the core is sized from the synthesized cells
source flow/scripts/port_reset.tcl

write_db $::env(OUT)/2_floorplan.odb
