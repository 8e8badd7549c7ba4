# REPAIR ON GLOBAL ROUTES
# The flow's own repair here is replaced, because its hold repair also pads
# ends that already meet the 10 ps margin. In release 1.4 that put 288 hold
# cells (21 um2, 0.3% of the L's rows) on ends that met it. Only ends that
# miss the margin are padded now (the router's own arguments for that are set
# with the tools). They are aimed 2 ps over it, because ends left at 10.0 ps
# here read 8.3 ps on the extracted wires of the final report.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 2}] -repair_tns $::env(TNS_END_PERCENT) \
  {*}$::env(HOLD_REPAIR_ARGS) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
source $::env(TILE_FLOW_DIR)/report.tcl
