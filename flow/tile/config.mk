# DESIGN
export DESIGN_NAME     = cre_tile
export DESIGN_NICKNAME = cre_tile
export PLATFORM        = asap7
export TILE_FLOW_DIR   := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export COMMON_FLOW_DIR := $(abspath $(TILE_FLOW_DIR)/../common)

# The netlist comes from our own synthesis step, which the Makefile copies in
# as 1_2_yosys.v before the floorplan, so the flow's synthesis never runs.
export SYNTH_NETLIST_FILES ?= $(TILE_NETLIST)
export VERILOG_FILES       ?= $(TILE_NETLIST)
export SDC_FILE            ?= $(TILE_SDC)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/stage_setup.tcl

# FLOORPLAN
export DIE_AREA  := $(shell echo 'source $(COMMON_FLOW_DIR)/geometry.tcl; puts [tile_outline]' | tclsh)
export CORE_AREA := $(shell echo 'source $(COMMON_FLOW_DIR)/geometry.tcl; puts [core_outline]' | tclsh)
export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL        = $(TILE_FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export MIN_CLK_ROUTING_LAYER = M4
export TAP_DISTANCE       = 25

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS        = 8
export SCAN_CHAIN_LIMIT   = 700
export PLACE_DENSITY      = 0.66
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# REPAIR
# Hold is repaired to 10 ps, to leave room for the few picoseconds by which
# flat timing of the top can read a block's hold worse than the block alone.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_FLOW_DIR)/report.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TILE_FLOW_DIR)/grt_post.tcl
export POST_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/report.tcl
