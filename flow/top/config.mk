# DESIGN
export DESIGN_NAME     = cre_top
export DESIGN_NICKNAME = cre_top
export PLATFORM        = asap7
export TOP_FLOW_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export COMMON_FLOW_DIR := $(abspath $(TOP_FLOW_DIR)/../common)

# Synthesis runs outside the flow, and its netlist is copied in as
# 1_2_yosys.v before the floorplan.
export SYNTH_NETLIST_FILES ?= $(TOP_NETLIST)
export VERILOG_FILES       ?= $(TOP_NETLIST)
export SDC_FILE            ?= $(TOP_SDC)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TILE_LIB)
export ADDITIONAL_GDS  = $(TILE_GDS)

# Repair runs at both corners. The SRAM has a typical view only, which both
# corners take, with the SDC's derate on it.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TILE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/timing.tcl

# FLOORPLAN
export DIE_AREA  = 0 0 400 350
export CORE_AREA = 1.08 1.08 398.92 348.92
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/../tile/scan_swap.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export TAP_DISTANCE          = 25
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export MACRO_PLACE_HALO      = 1 1

# PINS
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5 M7
export PLACE_PINS_ARGS = -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# PLACEMENT
# The top's own flops form chains 0 to 7, all in stagger group 0.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/../tile/scan_stitch.tcl
export SCAN_CHAINS        = 8
export SCAN_CHAIN_LIMIT   = 700
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# Each SRAM clock comes through its own clock gate. The gates are placed in
# the spine before the tree, and the hook after it joins the clock mux pins,
# and sets the arrivals of the SRAM clocks and the tile clock pins. Timing is
# repaired in that hook, once the port budgets follow the tree.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Skew is bounded, because the tree builder otherwise spends it on setup
# slack and leaves the cost to hold repair. Clusters of up to 40 sinks and
# 100 um shorten the tree a little, and every port register's hold depends on
# its length through the 5% derate (hold buffers 9.4% to 8.4% of cell area).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 \
  -sink_clustering_size 40 -sink_clustering_max_diameter 100

# REPAIR
# Slews are repaired 8% inside their limits, because sign-off's extraction
# counts via resistance, which the flow's does not.
export SLEW_MARGIN        = 8
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5
export TNS_END_PERCENT    = 100

# ROUTING
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5
# The flow's own repair after global routing is replaced by the hook, which
# frees the delay cells for hold alone.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/grt_post.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/../tile/report.tcl
