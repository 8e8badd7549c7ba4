# REPAIR ON GLOBAL ROUTES
# The flow's own repair here is replaced, because its hold repair also pads
# ends that already meet the 10 ps margin. In release 1.4 that put 288 hold
# cells (21 um2, 0.3% of the L's rows) on ends that met it. Only ends that
# miss the margin are padded now (the router's own arguments for that are set
# with the tools).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
source $::env(TILE_FLOW_DIR)/report.tcl
