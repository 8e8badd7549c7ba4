TOP_BUILD   := build/cre_top
TOP_WORK    := build/top_flow
TOP_RESULTS := $(TOP_WORK)/orfs/results/asap7/cre_top/base
TOP_REPORTS := $(TOP_WORK)/orfs/reports/asap7/cre_top/base

# The top whose final layout the project's checks read: the flow's own, or
# the release ECO's (signoff-checks-eco).
CHECK_TOP ?= $(TOP_BUILD)

# TOP SOURCES
# The tile is a black box at the top: its RTL gives the ports only.
TOP_DESIGN = designs/cre_top.json
ifneq ($(wildcard $(TOP_DESIGN)),)
TOP_SOURCES ?= $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN))
else
TOP_UNITS = synchronizer clock_gate clock_mux reset_ctrl level_input dispatcher buffer_slice \
  sram_bank context_loader rate_output mbist reg_bridge reg_port
TOP_TILE_PORTS ?= rtl/cre_tile.sv
TOP_SOURCES ?= rtl/cre_pkg.sv $(TOP_UNITS:%=rtl/%.sv) $(TOP_TILE_PORTS) rtl/cre_top.sv
endif
TOP_SDC ?= constraints/cre_top.sdc

# MACRO VIEWS
# Until the tile has a Liberty view, it is timed as a box without arcs.
SRAM_LEF  = $(ASAP7_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB  = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
TILE_LEF ?= build/cre_tile/cre_tile.lef
TILE_LIB ?= $(wildcard build/cre_tile/cre_tile_ss.lib)
TILE_LIB_FAST ?= $(wildcard build/cre_tile/cre_tile_ff.lib)
TILE_GDS ?= build/cre_tile/final.gds

# RUN-TIME VIEWS
# The kit's technology LEF has its OVERLAP layer commented out. The flow uses
# a copy with that layer, and a copy of the tile abstract with its L on it,
# so that the placement checks see the notch where the SRAMs stand.
TOP_TECH_LEF = $(TOP_WORK)/views/asap7_tech_1x_201209.lef
TOP_TILE_LEF = $(TOP_WORK)/views/cre_tile.lef

# CELL CHOICE
# The kit's delay cells (HB*), which the platform bars with the other xp sizes,
# are freed for hold repair alone, in the global routing hook. The write bus,
# the level inputs and the scan paths need tens of picoseconds of hold at the
# fast corner, and a delay cell gives them in less area than a chain of
# buffers. Elsewhere they stay barred, or the clock tree and the slew repair
# take them too.
TOP_HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

TOP_FLOW_FILES = flow/top/config.mk flow/top/layout.tcl flow/top/timing.tcl flow/common/asap7.mk \
  flow/common/geometry.tcl tools/tools.mk tools/router_settings.tcl
# The flow's stages are named as goals of one call, in order, and must run
# one at a time even under make -j.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) $(PNR_TOP_SETTINGS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  TOP_HOLD_CELLS='$(TOP_HOLD_CELLS)' HOLD_REPAIR_ARGS='$(PNR_HOLD_ARGS)' \
  TECH_LEF=$(CURDIR)/$(TOP_TECH_LEF) TILE_LEF=$(CURDIR)/$(TOP_TILE_LEF) \
  TILE_LIB=$(if $(TILE_LIB),$(CURDIR)/$(TILE_LIB)) \
  TILE_LIB_FAST=$(if $(TILE_LIB_FAST),$(CURDIR)/$(TILE_LIB_FAST)) TILE_GDS=$(CURDIR)/$(TILE_GDS) \
  TOP_NETLIST=$(CURDIR)/$(TOP_BUILD)/synth.v TOP_SDC=$(CURDIR)/$(TOP_SDC)
top_export = EXPORT_DB=$(1) $(2) $(PNR) flow/common/export.tcl > $(1).export.log 2>&1

.PHONY: synth-top floorplan-top place-top repair-top check-top check-top-fault check-final-top picture-top timing-top picture-final-top \
  timing-repaired-top cts-top timing-cts-top route-top eco-top vt-top final-top equiv-synth-top equiv-top ci-top

$(TOP_BUILD) $(TOP_WORK)/views:
	mkdir -p $@

# SYNTHESIS
$(TOP_BUILD)/synth.key: FORCE | $(TOP_BUILD)
	@$(STAMP) $@ $(TOP_SOURCES) $(TOP_SDC) $(TILE_LIB) tools/synth.tcl tools/tools.mk flow/common/asap7.mk

# Synthesis and the equivalence proofs read one copy of the sources, so that
# an edit during a run cannot pair a netlist with other RTL.
TOP_RTL_COPY = $(addprefix $(TOP_BUILD)/rtl/,$(notdir $(TOP_SOURCES)))

$(TOP_BUILD)/synth.v: SYNTH_LIBS += $(TILE_LIB) $(SRAM_LIB)
$(TOP_BUILD)/synth.v: SYNTH_LEFS += $(SRAM_LEF)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/stages $(TOP_BUILD)/rtl
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/rtl
	cp $(TOP_SOURCES) $(TOP_BUILD)/rtl/
	$(call synthesize,cre_top,$(TOP_RTL_COPY),$(TOP_SDC),$(TOP_BUILD)/synth,cre_tile)
	mv $(TOP_BUILD)/synth/stages $(TOP_BUILD)/stages
	cp $(TOP_BUILD)/synth/synth.v $@

synth-top: $(TOP_BUILD)/synth.v

# RUN-TIME VIEWS
$(TOP_TECH_LEF): $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef | $(TOP_WORK)/views
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' \
	  -e 's/^#END OVERLAP/END OVERLAP/' $< > $@
	grep -q '^LAYER OVERLAP' $@

# The top only reads the tile abstract. Make would still walk an order-only
# prerequisite down to the tile's synthesis and rebuild it from the working
# tree, so the abstract is named only while it is missing (a clean clone).
# Its content is in the floorplan key, and the copy follows that key.
TILE_LEF_MISSING = $(if $(wildcard $(TILE_LEF)),,$(TILE_LEF))

$(TOP_TILE_LEF): $(TOP_BUILD)/floorplan.key flow/common/geometry.tcl flow/top/tile_abstract.py \
  | $(TOP_WORK)/views $(TILE_LEF_MISSING)
	$(PYTHON) flow/top/tile_abstract.py $(TILE_LEF) flow/common/geometry.tcl $@

# FLOORPLAN
# Tiles and SRAM pairs, pins, taps and the power grid up to the bump straps.
$(TOP_BUILD)/floorplan.key: $(TOP_BUILD)/synth.v FORCE | $(TILE_LEF_MISSING)
	@$(STAMP) $@ $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_FLOW_FILES) $(TILE_LEF) \
	  flow/top/macros.tcl flow/top/pins.tcl flow/top/tapcell.tcl flow/top/pdn.tcl flow/tile/scan_swap.tcl

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.key $(TOP_TECH_LEF) $(TOP_TILE_LEF)
	rm -rf $(TOP_WORK)/orfs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan.sdc
	$(call top_export,$(TOP_RESULTS)/2_floorplan.odb,EXPORT_DEF=$(TOP_BUILD)/floorplan.def)
	cp $(TOP_RESULTS)/2_floorplan.odb $@

floorplan-top: $(TOP_BUILD)/floorplan.odb

# GLOBAL PLACEMENT
$(TOP_BUILD)/place.key: $(TOP_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/floorplan.odb $(TOP_FLOW_FILES) flow/tile/scan_stitch.tcl \
	  flow/common/spares.tcl flow/common/spares.mk

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.key
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call add_spares,$(TOP_RESULTS)/3_3_place_gp.odb,top,$(TOP_SPARE_CLUSTERS),$(TOP_SPARE_REACH_UM))
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	$(call top_export,$(TOP_RESULTS)/3_3_place_gp.odb,EXPORT_DEF=$(TOP_BUILD)/placed.def EXPORT_VERILOG=$(TOP_BUILD)/placed.v)
	cp $(TOP_RESULTS)/3_3_place_gp.odb $@

place-top: $(TOP_BUILD)/placed.odb

# DETAILED PLACEMENT AND REPAIR
$(TOP_BUILD)/repair.key: $(TOP_BUILD)/placed.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/placed.odb $(TOP_FLOW_FILES)

$(TOP_BUILD)/repaired.odb: $(TOP_BUILD)/repair.key
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/placed.odb $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing
	$(call top_export,$(TOP_RESULTS)/3_6_place_repair_timing.odb,EXPORT_DEF=$(TOP_BUILD)/repaired.def EXPORT_VERILOG=$(TOP_BUILD)/repaired.v)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

repair-top: $(TOP_BUILD)/repaired.odb

# CLOCK TREE
# The hook reads the SDC again after the tree, so the SDC is in the key.
$(TOP_BUILD)/cts.key: $(TOP_BUILD)/repaired.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/repaired.odb $(TOP_SDC) $(TOP_FLOW_FILES) flow/top/cts_pre.tcl flow/top/cts_post.tcl

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.key
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/repaired.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/floorplan.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_ORFS) do-4_1_cts do-4_cts
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	$(call top_export,$(TOP_RESULTS)/4_cts.odb,EXPORT_DEF=$(TOP_BUILD)/cts.def)
	cp $(TOP_RESULTS)/4_cts.odb $@

cts-top: $(TOP_BUILD)/cts.odb

# ROUTING
$(TOP_BUILD)/route.key: $(TOP_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/cts.odb $(TOP_FLOW_FILES) flow/tile/report.tcl flow/top/grt_post.tcl flow/top/sram_wires.tcl flow/top/port_buffers.tcl

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.key
	mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/reports
	cp $(TOP_BUILD)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_ORFS) REPORT_STAGE=grt do-5_1_grt
	cp $(TOP_REPORTS)/grt_*.rpt $(TOP_BUILD)/reports/
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/routed.sdc
	$(call top_export,$(TOP_RESULTS)/5_route.odb,EXPORT_DEF=$(TOP_BUILD)/routed.def)
	cp $(TOP_RESULTS)/5_route.odb $@

route-top: $(TOP_BUILD)/routed.odb

# ECO
# Rounds of repair on the routed database with extracted parasitics, until a
# round finds the extracted wires clean. A round that repairs places its new
# cells in free sites, with the standing cells held where they stand, and
# routes only the nets that it changed, against the standing wires. A round
# that finds nothing to repair ends the stage. After ECO_ROUNDS repairs, one
# more round only judges, the last routed database is kept, and its misses go
# to sign-off. A cell resized for setup may move up to ECO_MAX_MOVE um.
ECO_ROUNDS ?= 3
ECO_MAX_MOVE ?= 10
ECO_SETUP_PS ?= 15
ECO_HOLD_PS ?= 8
# See the register port outputs in flow/top/eco.tcl.
ECO_TEST_OUTPUT_LEAD_PS ?= 25
# The flow's fill cells, in the three threshold flavours
ECO_FILL_CELLS = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
TOP_ECO = $(TOP_WORK)/eco

$(TOP_BUILD)/eco.key: $(TOP_BUILD)/routed.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/routed.odb $(TOP_FLOW_FILES) flow/top/eco.tcl flow/top/sram_wires.tcl flow/top/port_buffers.tcl $(TOP_SDC)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.key
	mkdir -p $(TOP_ECO)
	rm -f $(TOP_ECO)/*.log $(TOP_ECO)/*.odb
	cp $(TOP_BUILD)/routed.odb $(TOP_ECO)/routed_0.odb
	set -e; for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	  last=$$((round - 1)); \
	  env $$([ $$round -gt $(ECO_ROUNDS) ] && echo ECO_CHECK_ONLY=1) ECO_SLOW_LIBS='$(ASAP7_SLOW_LIBS) $(SRAM_LIB) $(TILE_LIB)' \
	    ECO_FAST_LIBS='$(ASAP7_FAST_LIBS) $(SRAM_LIB) $(TILE_LIB_FAST)' \
	    ECO_DB=$(TOP_ECO)/routed_$$last.odb ECO_OUT=$(TOP_ECO)/routed_$$round.odb ECO_SDC=$(TOP_SDC) \
	    ECO_RULES=$(ASAP7_DIR)/rcx_patterns.rules ECO_MAX_MOVE=$(ECO_MAX_MOVE) ECO_SETUP_PS=$(ECO_SETUP_PS) ECO_HOLD_PS=$(ECO_HOLD_PS) \
	    ECO_TEST_OUTPUT_LEAD_PS=$(ECO_TEST_OUTPUT_LEAD_PS) \
	    ECO_FILL_CELLS='$(ECO_FILL_CELLS)' PLATFORM_DIR=$(ASAP7_DIR) TOP_FLOW_DIR=flow/top DONT_USE_CELLS='$(FLOW_DONT_USE)' TOP_HOLD_CELLS='$(TOP_HOLD_CELLS)' \
	    HOLD_REPAIR_ARGS='$(PNR_HOLD_ARGS)' $(PNR) flow/top/eco.tcl > $(TOP_ECO)/round_$$round.log 2>&1; \
	  grep -E '^(before|added|resized|removed|moved|rerouted|after|clean|left):' $(TOP_ECO)/round_$$round.log | sed "s/^/round $$round /"; \
	  if grep -qE '^(clean|left):' $(TOP_ECO)/round_$$round.log; then \
	    cp $(TOP_ECO)/routed_$$last.odb $@.tmp; break; fi; \
	done
	cat $(TOP_ECO)/round_*.log > $(TOP_BUILD)/eco.log
	$(call top_export,$@.tmp,EXPORT_DEF=$(TOP_BUILD)/eco.def)
	mv $@.tmp $@

eco-top: $(TOP_BUILD)/eco.odb

# THRESHOLD RECOVERY
# SLVT cells go back to RVT or LVT where the extracted timing allows, on the
# routed database (same footprints, so no wire changes). Paths through a
# swapped cell keep VT_SETUP_PS of setup, its hold stays at VT_HOLD_PS or
# where it was, and the nets that it drives stay under VT_SLEW_PS, the kit's
# 320 ps limit less 12%. With 20 ps of setup kept, the context broadcast's
# repeater chain read +6.9 ps at sign-off, whose extraction counts via
# resistance on its long wires.
VT_SETUP_PS ?= 40
VT_HOLD_PS  ?= 5
VT_SLEW_PS  ?= 280

$(TOP_BUILD)/vt.key: $(TOP_BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco.odb $(TOP_FLOW_FILES) flow/top/vt_recover.tcl $(TOP_SDC)

$(TOP_BUILD)/vt.odb: $(TOP_BUILD)/vt.key
	VT_SLOW_LIBS='$(ASAP7_SLOW_LIBS) $(SRAM_LIB) $(TILE_LIB)' VT_FAST_LIBS='$(ASAP7_FAST_LIBS) $(SRAM_LIB) $(TILE_LIB_FAST)' \
	  VT_DB=$(TOP_BUILD)/eco.odb VT_OUT=$(TOP_WORK)/vt.odb VT_SDC=$(TOP_SDC) VT_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  VT_SETUP_PS=$(VT_SETUP_PS) VT_HOLD_PS=$(VT_HOLD_PS) VT_SLEW_PS=$(VT_SLEW_PS) PLATFORM_DIR=$(ASAP7_DIR) TOP_FLOW_DIR=flow/top \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PNR) flow/top/vt_recover.tcl > $(TOP_BUILD)/vt.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/vt.log; exit 1; }
	grep -E '^(before|after|threshold recovery):' $(TOP_BUILD)/vt.log
	mv $(TOP_WORK)/vt.odb $@

vt-top: $(TOP_BUILD)/vt.odb

# FINAL DATABASE AND GDS
# The tile's GDS is merged in. The SRAM has no GDS and stays a black box.
$(TOP_BUILD)/final.key: $(TOP_BUILD)/vt.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/vt.odb $(TOP_FLOW_FILES) flow/tile/report.tcl $(TILE_GDS)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.key
	mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/reports
	cp $(TOP_BUILD)/vt.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/routed.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_ORFS) REPORT_STAGE=final do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds
	cp $(TOP_REPORTS)/final_*.rpt $(TOP_BUILD)/reports/
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/final.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def

final-top: $(TOP_BUILD)/final.def

timing-cts-top: $(TOP_BUILD)/cts.odb
	TIMING_PROPAGATED=1 $(call top_timing,$<,$(TOP_BUILD)/cts_timing.txt)
	grep -E '^(wns|tns|hold)' $(TOP_BUILD)/cts_timing.txt

# EQUIVALENCE
# Scan is held off, and the scan outputs, which only the netlist drives, are
# left out on both sides. The tiles and SRAMs are compared at their pins.
TOP_CLOCKS = core_clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3
TOP_EQUIV = $(call prove_equal,cre_top,$(TOP_RTL_COPY),$(1),$(2),$(TOP_BUILD)/stages,cre_tile fakeram7_64x256,scan_out,scan_en=0,$(TOP_CLOCKS))

# The proof runs in a folder of its own and takes no path through a link, so
# the tile view is named by its real path.
equiv-synth-top equiv-top: EQUIV_LIBS += $(SRAM_LIB) $(realpath $(TILE_LIB))

equiv-synth-top: $(TOP_BUILD)/synth.v
	$(call TOP_EQUIV,$(TOP_BUILD)/synth.v,$(TOP_WORK)/equiv_synth)

equiv-top: $(TOP_BUILD)/placed.odb
	$(call TOP_EQUIV,$(TOP_BUILD)/placed.v,$(TOP_WORK)/equiv_placed)

# TIMING AT THE SLOW CORNER
# $(call top_timing,DB,REPORT)
top_timing = TIMING_DB=$(1) TIMING_SDC=$(TOP_SDC) \
  TIMING_LIBS='$(ASAP7_SLOW_LIBS) $(SRAM_LIB) $(TILE_LIB)' TIMING_REPORT=$(2) \
  PLATFORM_DIR=$(ASAP7_DIR) TOP_FLOW_DIR=flow/top $(PNR) flow/top/report_timing.tcl > $(2:.txt=.log) 2>&1

timing-top: $(TOP_BUILD)/placed.odb
	$(call top_timing,$<,$(TOP_BUILD)/placed_timing.txt)
	grep -h 'GPL-1019' $(TOP_WORK)/orfs/logs/asap7/cre_top/base/3_3_place_gp.log | sed 's/.*: */overflow /' \
	  >> $(TOP_BUILD)/placed_timing.txt
	grep -E '^(wns|tns|overflow)' $(TOP_BUILD)/placed_timing.txt

timing-repaired-top: $(TOP_BUILD)/repaired.odb
	$(call top_timing,$(TOP_RESULTS)/3_5_place_dp.odb,$(TOP_BUILD)/legalized_timing.txt)
	$(call top_timing,$<,$(TOP_BUILD)/repaired_timing.txt)
	grep -E '^(wns|tns|hold)' $(TOP_BUILD)/legalized_timing.txt $(TOP_BUILD)/repaired_timing.txt

# CHECKS AND PICTURE
check-top: $(TOP_BUILD)/placed.odb
	$(PYTHON) flow/top/check_floorplan.py $(TOP_BUILD)/placed.def --geometry flow/common/geometry.tcl

check-final-top: $(CHECK_TOP)/final.def
	$(PYTHON) flow/top/check_floorplan.py $(CHECK_TOP)/final.def --geometry flow/common/geometry.tcl

# The check must fail on a layout with one SRAM moved 20 um east, out of its
# notch and onto its tile's L.
check-top-fault: $(TOP_BUILD)/placed.odb
	mkdir -p $(TOP_WORK)/fault
	cp $(TOP_BUILD)/placed.def $(TOP_WORK)/fault/moved_sram.def
	$(PYTHON) scripts/move_instance.py $(TOP_WORK)/fault/moved_sram.def 'tile\[2\].u_sram_a.u_ram' 20 0
	! $(PYTHON) flow/top/check_floorplan.py $(TOP_WORK)/fault/moved_sram.def --geometry flow/common/geometry.tcl \
	  > $(TOP_WORK)/fault/moved_sram.log 2>&1
	grep -q 'overlaps the L of' $(TOP_WORK)/fault/moved_sram.log

# The final picture is cut to 1000 pixels and 64 colours, to keep the copy in
# runs/ small.
picture-final-top: $(TOP_BUILD)/final.def
	IMAGE_LEFS='$(TOP_TECH_LEF) $(wordlist 2,4,$(ASAP7_LEFS)) $(SRAM_LEF) $(TOP_TILE_LEF)' \
	  IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_PNG=$(TOP_BUILD)/top_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl > $(TOP_BUILD)/picture_final.log 2>&1
	convert $(TOP_BUILD)/top_final.png -resize 1000x -colors 64 PNG8:$(TOP_BUILD)/top_final.png

picture-top: $(TOP_BUILD)/placed.odb
	IMAGE_LEFS='$(TOP_TECH_LEF) $(wordlist 2,4,$(ASAP7_LEFS)) $(SRAM_LEF) $(TOP_TILE_LEF)' \
	  IMAGE_DEF=$(TOP_BUILD)/placed.def IMAGE_PNG=$(TOP_BUILD)/top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl > $(TOP_BUILD)/picture.log 2>&1

ci-top: synth-top floorplan-top place-top check-top check-top-fault timing-top equiv-top
