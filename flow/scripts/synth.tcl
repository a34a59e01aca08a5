yosys -import

set top $::env(TOP)
set out $::env(OUT)
set reports $::env(REPORTS)

# libraries
set liberty {}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
  lappend liberty -liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# design
set blackboxes {}
foreach macro $::env(MACROS) {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $top --keep-hierarchy --ignore-assertions \
  -G MASKS_PER_CYCLE=$::env(MASKS_PER_CYCLE) {*}$blackboxes {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# one module per unit, so cells can be counted per unit
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# memories become registers before generic synthesis, and are not widened first, so that each flop keeps
# the name of its RTL register (a widened memory such as fht.fourth left 793 netlist and 984 RTL registers
# without a partner in the sign-off run of run 011)
yosys proc
opt_clean
memory -nowiden -nomap
memory_map

# copies of high-fanout controls
# the copies share their inputs, so opt_merge would fold them back into one flop unless they are kept
select -set copies pucch_chol*/w:load pucch_chol*/w:load_word* pucch_chol*/w:load_diagonal* \
  pucch_search*/w:group_waiting* pucch_search*/w:group_active* pucch_search*/w:group_last* \
  pucch_regs*/w:in_first pucch_regs*/w:in_first_hold* pucch_regs*/w:in_first_word* \
  pucch_chol*/w:update_one_* pucch_chol*/w:update_two_* pucch_chol*/w:update_negative_* \
  pucch_ingress*/w:pilot_valid pucch_ingress*/w:pilot_valid_sample*
setattr -set keep 1 @copies %ci1:+\$dff\[Q\] t:\$dff %i
select -assert-count [expr {15 + 3 * 8 + 5 + 12 + 3}] a:keep t:\$dff %i

# generic synthesis
# booth multipliers and parallel-prefix carries: the default ripple carry gave 923 ps for a 40-bit add at SS
# state machines keep their RTL encoding, because one-hot recoding left flops without a register name
# (ingress.cell_0 to 2 in run 012)
synth -top $top -flatten -noabc -nofsm -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

# mapping
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $::env(PASS_BUFFER) 0]"
puts $constraints "set_load 3.9"
close $constraints
# the stock script's dc2 and fraiging turn prefix adders back into ripple chains, so map without them
set delay $::env(SYNTH_DELAY_PS)
set script [open $out/abc.script w]
puts $script "strash\n&get -n\n&st\n&dch\n&nf -D $delay -p\n&put\ntopo\nbuffer -p\nupsize -D $delay\ndnsize -D $delay"
close $script
abc -script $out/abc.script -constr $out/abc.constr {*}$liberty {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)
check -assert -mapped

# flatten, with each cell tagged by its unit
set units [open $out/1_synth.units w]
foreach unit $::env(SYNTH_UNITS) {
  foreach module [tee -q -s result.string select -list-mod "$unit\$*"] {
    puts $units "$unit [lindex [split $module .] end]"
  }
  setattr -set unit "\"$unit\"" "$unit\$*/c:*"
}
close $units
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# cell counts by unit
# mapped cells get their unit's instance as a prefix, so that placement can find a unit's cells by name
set units [open $out/1_synth.units]
while {[gets $units line] >= 0} {
  lassign $line unit instance
  tee -q -o $reports/synth_stat_$unit.json stat -json {*}$liberty a:unit=$unit
  yosys rename -enumerate -pattern "$instance.cell_%" a:unit=$unit
}
close $units
tee -q -o $reports/synth_stat_$top.json stat -json {*}$liberty $top/c:* a:unit %d
tee -o $reports/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
