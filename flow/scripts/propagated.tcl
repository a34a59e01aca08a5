# constraints with the tree built
# the SDC is read again so that port budgets follow the real arrival at the port registers, and the
# flow frees scan_en so that shift paths get hold repair
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/parasitics.tcl
unset_case_analysis [get_ports scan_en]
