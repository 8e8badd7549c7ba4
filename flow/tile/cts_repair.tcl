# PORT BUDGETS FROM THE TREE
# The SDC takes port delays from the mean clock arrival at the registers once
# the tree is built, so it is read again before any repair. The flow has
# dropped its own SDC path by this stage, so the Makefile passes it as TILE_SDC.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(TILE_FLOW_DIR)/report.tcl
