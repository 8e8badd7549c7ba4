# SRAM WIRES
source $::env(TOP_FLOW_DIR)/sram_wires.tcl
source $::env(TOP_FLOW_DIR)/port_buffers.tcl

# REPAIR ON GLOBAL ROUTES
# Design rules and setup first, with the usual cells. Hold is repaired only
# here, once the clock nets have routes, and only here may it take the delay
# cells. Its buffer limit is raised from a fifth of the cells to three fifths,
# because every tile input and output of groups 1 to 3 carries the 58 ps of
# skew that the scan clock ports may have between groups. Only ends that miss
# the margin are padded (the router's own arguments for that are set with the
# tools), since padding every end near it put two thirds of the hold cells on
# paths with 20 ps or more of slack. The hold cells' slew and load are
# repaired after them.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup

unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing_helper -hold -max_buffer_percent 60 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
buffer_sram_inputs
buffer_bare_ports
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
source $::env(TOP_FLOW_DIR)/../tile/report.tcl
