# The SRAM clock pins join the register tree that is now built (sram_clocks.tcl).
source $::env(FLOW_DIR_PROJECT)/sram_clocks.tcl
sram_clocks_attach

# Port budgets count from the clock tree's mean arrival, so the constraints
# are read again once the tree is built, before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
