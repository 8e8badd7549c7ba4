include tools/tools.mk
include flow/common/asap7.mk
-include flow/top/top.mk

BUILD     = build
TILE      = $(BUILD)/cre_tile
TILE_WORK = $(BUILD)/tile_flow
STAMP     = $(PYTHON) scripts/stamp.py

# A stage runs again only when the content of an input changes. Each stage has
# a key file of input digests, which scripts/stamp.py rewrites only when a
# digest differs, so touching a file or checking out the same content again
# redoes nothing.
.PHONY: FORCE
FORCE:

# TILE SOURCES
TILE_DESIGN = designs/cre_tile.json
ifneq ($(wildcard $(TILE_DESIGN)),)
TILE_SOURCES ?= $(shell $(PYTHON) scripts/design_files.py $(TILE_DESIGN))
else
TILE_UNITS = clock_gate clock_mux tile_read_port scan_sequencer group_context \
  level_lanes side_cost context_store rate_accumulator
TILE_SOURCES ?= rtl/cre_pkg.sv rtl/cre_cost_pkg.sv \
  $(wildcard $(TILE_UNITS:%=rtl/%.sv)) rtl/cre_tile.sv
endif
TILE_SDC ?= constraints/cre_tile.sdc

# TILE FLOW
TILE_FLOW_FILES = flow/tile/config.mk flow/tile/stage_setup.tcl flow/common/asap7.mk
TILE_RESULTS = $(TILE_WORK)/orfs/results/asap7/cre_tile/base
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
  WORK_HOME=$(abspath $(TILE_WORK))/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  TILE_NETLIST=$(abspath $(TILE))/synth.v TILE_SDC=$(abspath $(TILE_SDC))
export_db = EXPORT_DB=$(1) $(2) $(PNR) flow/common/export.tcl > $(1).export.log 2>&1

.PHONY: synth-tile floorplan-tile place-tile repair-tile abstract-tile equiv-synth-tile equiv-tile \
  check-tile check-tile-fault picture-tile ci-tile

$(TILE) $(TILE_WORK):
	mkdir -p $@

# Each stage runs under a lock, because a build of the top can ask for the
# tile's abstract while the tile's own flow is running in the same folders.
TILE_LOCK = mkdir -p $(TILE_WORK) && flock $(TILE_WORK)/lock

# SYNTHESIS
$(TILE)/synth.key: FORCE | $(TILE)
	@$(STAMP) $@ $(TILE_SOURCES) $(TILE_SDC) tools/synth.tcl tools/tools.mk flow/common/asap7.mk

# Synthesis reads a copy of the sources, and the equivalence proof reads the
# same copy, so an edit during a run cannot pair a netlist with other RTL.
TILE_RTL_COPY = $(addprefix $(TILE)/rtl/,$(notdir $(TILE_SOURCES)))

$(TILE)/synth.v: $(TILE)/synth.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-synth-tile

.PHONY: do-synth-tile
do-synth-tile:
	rm -rf $(TILE)/synth $(TILE)/stages $(TILE)/rtl
	mkdir -p $(TILE)/synth $(TILE)/rtl
	cp $(TILE_SOURCES) $(TILE)/rtl/
	$(call synthesize,cre_tile,$(TILE_RTL_COPY),$(TILE_SDC),$(TILE)/synth,)
	mv $(TILE)/synth/stages $(TILE)/stages
	cp $(TILE)/synth/synth.v $(TILE)/synth.v

synth-tile: $(TILE)/synth.v

# FLOORPLAN
# Outline, notch keep-out, pins, scan swap, taps and power grid.
$(TILE)/floorplan.key: $(TILE)/synth.v FORCE
	@$(STAMP) $@ $(TILE)/synth.v $(TILE_SDC) $(TILE_FLOW_FILES) flow/common/geometry.tcl \
	  flow/tile/floorplan.tcl flow/tile/scan_swap.tcl flow/tile/tapcell.tcl flow/tile/pdn.tcl

$(TILE)/floorplan.odb: $(TILE)/floorplan.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-floorplan-tile

.PHONY: do-floorplan-tile
do-floorplan-tile:
	rm -rf $(TILE_WORK)/orfs
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(TILE_RESULTS)/2_floorplan.sdc $(TILE)/floorplan.sdc
	$(call export_db,$(TILE_RESULTS)/2_floorplan.odb,EXPORT_DEF=$(TILE)/floorplan.def)
	cp $(TILE_RESULTS)/2_floorplan.odb $(TILE)/floorplan.odb

floorplan-tile: $(TILE)/floorplan.odb

# GLOBAL PLACEMENT
# A first placement orders and stitches the chains, then the timing-driven one.
$(TILE)/place.key: $(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $(TILE)/floorplan.odb $(TILE_FLOW_FILES) flow/tile/scan_stitch.tcl

$(TILE)/placed.odb: $(TILE)/place.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-place-tile

.PHONY: do-place-tile
do-place-tile:
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/floorplan.odb $(TILE_RESULTS)/2_floorplan.odb
	cp $(TILE)/floorplan.sdc $(TILE_RESULTS)/2_floorplan.sdc
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE)/scan_chains.txt
	$(call export_db,$(TILE_RESULTS)/3_3_place_gp.odb,EXPORT_DEF=$(TILE)/placed.def EXPORT_VERILOG=$(TILE)/placed.v)
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE)/placed.odb

place-tile: $(TILE)/placed.odb

# DETAILED PLACEMENT AND REPAIR
# Hold is left to the clock tree stage. With ideal clocks the placement-stage
# repair would pad paths whose skew the tree then changes.
$(TILE)/repair.key: $(TILE)/placed.odb FORCE
	@$(STAMP) $@ $(TILE)/placed.odb $(TILE_FLOW_FILES) flow/tile/place_report.tcl

$(TILE)/repaired.odb: $(TILE)/repair.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-repair-tile

.PHONY: do-repair-tile
do-repair-tile:
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/placed.odb $(TILE_RESULTS)/3_3_place_gp.odb
	cp $(TILE)/floorplan.sdc $(TILE_RESULTS)/2_floorplan.sdc
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TILE_ORFS) HOLD_SLACK_MARGIN=-10000 do-3_6_place_repair_timing
	mkdir -p $(TILE)/reports
	cp $(TILE_WORK)/orfs/reports/asap7/cre_tile/base/place_*.rpt $(TILE)/reports/
	$(call export_db,$(TILE_RESULTS)/3_6_place_repair_timing.odb,EXPORT_DEF=$(TILE)/repaired.def EXPORT_VERILOG=$(TILE)/repaired.v)
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE)/repaired.odb

repair-tile: $(TILE)/repaired.odb

# ABSTRACT
# From the floorplan for now, so that the top can place the tile early.
$(TILE)/cre_tile.lef: $(TILE)/floorplan.odb scripts/tile_abstract.py flow/common/geometry.tcl
	$(call export_db,$(TILE)/floorplan.odb,EXPORT_LEF=$(TILE_WORK)/cre_tile_raw.lef)
	$(PYTHON) scripts/tile_abstract.py $(TILE_WORK)/cre_tile_raw.lef $@ --geometry flow/common/geometry.tcl

abstract-tile: $(TILE)/cre_tile.lef

# EQUIVALENCE
# Scan is held off and the scan outputs, which only the netlist drives, are
# left out on both sides.
TILE_EQUIV = $(call prove_equal,cre_tile,$(TILE_RTL_COPY),$(1),$(2),$(TILE)/stages,,scan_out,scan_en=0,core_clk scan_clk)

equiv-synth-tile: $(TILE)/synth.v
	$(call TILE_EQUIV,$(TILE)/synth.v,$(TILE_WORK)/equiv_synth)

equiv-tile: $(TILE)/repaired.odb
	$(call TILE_EQUIV,$(TILE)/repaired.v,$(TILE_WORK)/equiv_placed)

# CHECKS AND PICTURE
check-tile: $(TILE)/repaired.odb
	$(PYTHON) scripts/check_floorplan.py tile --def $(TILE)/repaired.def \
	  --geometry flow/common/geometry.tcl --config flow/tile/config.mk

picture-tile: $(TILE)/repaired.odb
	PICTURE_LEFS='$(ASAP7_LEFS)' PICTURE_DEF=$(TILE)/repaired.def PICTURE_PNG=$(TILE)/tile.png PICTURE_WIDTH=400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(TILE)/picture.log 2>&1

# The check must fail on a layout whose read pin is one track off its SRAM pin.
check-tile-fault: $(TILE)/repaired.odb
	cp $(TILE)/repaired.def $(TILE_WORK)/moved_pin.def
	$(PYTHON) scripts/move_pin.py $(TILE_WORK)/moved_pin.def 'rd_data_a[7]' 0 0.048
	! $(PYTHON) scripts/check_floorplan.py tile --def $(TILE_WORK)/moved_pin.def \
	  --geometry flow/common/geometry.tcl --config flow/tile/config.mk

# The checks read the legalized placement, because global placement may still
# leave a few cells over the notch walls.
ci-tile: synth-tile floorplan-tile place-tile repair-tile check-tile equiv-tile
