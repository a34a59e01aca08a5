yosys -import

# functional models of every cell that has a liberty function
# clock gates carry a statetable, which read_liberty skips, so they come from the bench model
foreach lib $::env(CELL_LIBS) {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(CELL_MODELS)
