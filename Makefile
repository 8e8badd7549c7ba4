include tools/tools.mk
include flow/common/asap7.mk
-include flow/top/top.mk
-include flow/common/flat.mk
-include flow/common/signoff.mk
-include flow/common/handoff.mk
-include flow/common/eco.mk
-include flow/common/idle.mk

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
TILE_SOURCES ?= $(shell $(PYTHON) scripts/design_files.py designs/cre_tile.json)
TILE_SDC ?= constraints/cre_tile.sdc

# TILE FLOW
TILE_FLOW_FILES = flow/tile/config.mk flow/tile/stage_setup.tcl flow/common/asap7.mk
TILE_RESULTS = $(TILE_WORK)/orfs/results/asap7/cre_tile/base
TILE_REPORTS = $(TILE_WORK)/orfs/reports/asap7/cre_tile/base
# The flow's stages are named as goals of one call, in order, and must run
# one at a time even under make -j.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
  WORK_HOME=$(abspath $(TILE_WORK))/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  TILE_NETLIST=$(abspath $(TILE))/synth.v TILE_SDC=$(abspath $(TILE_SDC)) \
  HOLD_REPAIR_ARGS='$(PNR_HOLD_ARGS)'
export_db = EXPORT_DB=$(1) $(2) $(PNR) flow/common/export.tcl > $(1).export.log 2>&1

# SPARE CELLS
# The clusters' settings are in flow/common/spares.mk, which the placement
# keys read.
include flow/common/spares.mk
# $(call add_spares,DB,LEVEL,CLUSTERS,REACH)
add_spares = SPARE_DB=$(1) SPARE_LEVEL=$(2) SPARE_CLUSTERS=$(3) SPARE_REACH_UM=$(4) \
  SPARE_GEOMETRY=flow/common/geometry.tcl $(PNR) flow/common/spares.tcl > $(1).spares.log 2>&1 \
  && grep '^spares:' $(1).spares.log

.PHONY: synth-tile floorplan-tile place-tile repair-tile cts-tile route-tile final-tile \
  views-tile abstract-tile equiv-synth-tile equiv-tile equiv-final-tile check-tile \
  check-final-tile check-tile-fault picture-tile picture-final-tile ci-tile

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
# A first placement orders and stitches the chains, then the timing-driven
# one, and the spare clusters go in after it.
$(TILE)/place.key: $(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $(TILE)/floorplan.odb $(TILE_FLOW_FILES) flow/tile/scan_stitch.tcl \
	  flow/common/spares.tcl flow/common/spares.mk flow/common/geometry.tcl

$(TILE)/placed.odb: $(TILE)/place.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-place-tile

.PHONY: do-place-tile
do-place-tile:
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/floorplan.odb $(TILE_RESULTS)/2_floorplan.odb
	cp $(TILE)/floorplan.sdc $(TILE_RESULTS)/2_floorplan.sdc
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call add_spares,$(TILE_RESULTS)/3_3_place_gp.odb,tile,$(TILE_SPARE_CLUSTERS),$(TILE_SPARE_REACH_UM))
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE)/scan_chains.txt
	$(call export_db,$(TILE_RESULTS)/3_3_place_gp.odb,EXPORT_DEF=$(TILE)/placed.def EXPORT_VERILOG=$(TILE)/placed.v)
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE)/placed.odb

place-tile: $(TILE)/placed.odb

# DETAILED PLACEMENT AND REPAIR
# Hold is left to the clock tree stage. With ideal clocks the placement-stage
# repair would pad paths whose skew the tree then changes.
$(TILE)/repair.key: $(TILE)/placed.odb FORCE
	@$(STAMP) $@ $(TILE)/placed.odb $(TILE_FLOW_FILES) flow/tile/report.tcl

$(TILE)/repaired.odb: $(TILE)/repair.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-repair-tile

.PHONY: do-repair-tile
do-repair-tile:
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/placed.odb $(TILE_RESULTS)/3_3_place_gp.odb
	cp $(TILE)/floorplan.sdc $(TILE_RESULTS)/2_floorplan.sdc
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TILE_ORFS) HOLD_SLACK_MARGIN=-10000 REPORT_STAGE=place do-3_6_place_repair_timing
	mkdir -p $(TILE)/reports
	cp $(TILE_REPORTS)/place_*.rpt $(TILE)/reports/
	$(call export_db,$(TILE_RESULTS)/3_6_place_repair_timing.odb,EXPORT_DEF=$(TILE)/repaired.def EXPORT_VERILOG=$(TILE)/repaired.v)
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE)/repaired.odb

repair-tile: $(TILE)/repaired.odb

# CLOCK TREE
# The flow's tree step reads 3_place.odb, so the repaired placement stands in
# for it.
$(TILE)/cts.key: $(TILE)/repaired.odb FORCE
	@$(STAMP) $@ $(TILE)/repaired.odb $(TILE_SDC) $(TILE_FLOW_FILES) flow/tile/cts_repair.tcl \
	  flow/tile/report.tcl

$(TILE)/cts.odb: $(TILE)/cts.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-cts-tile

.PHONY: do-cts-tile
do-cts-tile:
	mkdir -p $(TILE_RESULTS) $(TILE)/reports
	cp $(TILE)/repaired.odb $(TILE_RESULTS)/3_place.odb
	cp $(TILE)/floorplan.sdc $(TILE_RESULTS)/3_place.sdc
	$(TILE_ORFS) REPORT_STAGE=cts do-4_1_cts do-4_cts
	cp $(TILE_REPORTS)/cts_*.rpt $(TILE)/reports/
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE)/cts.sdc
	$(call export_db,$(TILE_RESULTS)/4_cts.odb,EXPORT_DEF=$(TILE)/cts.def)
	cp $(TILE_RESULTS)/4_cts.odb $(TILE)/cts.odb

cts-tile: $(TILE)/cts.odb

# ROUTING
$(TILE)/route.key: $(TILE)/cts.odb FORCE
	@$(STAMP) $@ $(TILE)/cts.odb $(TILE_FLOW_FILES) flow/tile/grt_post.tcl flow/tile/report.tcl

$(TILE)/routed.odb: $(TILE)/route.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-route-tile

.PHONY: do-route-tile
do-route-tile:
	mkdir -p $(TILE_RESULTS) $(TILE)/reports
	cp $(TILE)/cts.odb $(TILE_RESULTS)/4_cts.odb
	cp $(TILE)/cts.sdc $(TILE_RESULTS)/4_cts.sdc
	$(TILE_ORFS) REPORT_STAGE=grt do-5_1_grt
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_REPORTS)/grt_*.rpt $(TILE)/reports/
	cp $(TILE_RESULTS)/5_route.sdc $(TILE)/routed.sdc
	$(call export_db,$(TILE_RESULTS)/5_route.odb,EXPORT_DEF=$(TILE)/routed.def)
	cp $(TILE_RESULTS)/5_route.odb $(TILE)/routed.odb

route-tile: $(TILE)/routed.odb

# FINAL DATABASE AND GDS
$(TILE)/final.key: $(TILE)/routed.odb FORCE
	@$(STAMP) $@ $(TILE)/routed.odb $(TILE_FLOW_FILES) flow/tile/report.tcl

$(TILE)/final.def: $(TILE)/final.key
	$(TILE_LOCK) $(MAKE) --no-print-directory do-final-tile

.PHONY: do-final-tile
do-final-tile:
	mkdir -p $(TILE_RESULTS) $(TILE)/reports
	cp $(TILE)/routed.odb $(TILE_RESULTS)/5_route.odb
	cp $(TILE)/routed.sdc $(TILE_RESULTS)/5_route.sdc
	$(TILE_ORFS) REPORT_STAGE=final do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TILE_ORFS) do-gds
	cp $(TILE_REPORTS)/final_*.rpt $(TILE)/reports/
	cp $(TILE_RESULTS)/6_final.v $(TILE)/final.v
	cp $(TILE_RESULTS)/6_final.sdc $(TILE)/final.sdc
	cp $(TILE_RESULTS)/6_final.spef $(TILE)/final.spef
	cp $(TILE_RESULTS)/6_final.gds $(TILE)/final.gds
	cp $(TILE_RESULTS)/6_final.odb $(TILE)/final.odb
	cp $(TILE_RESULTS)/6_final.def $(TILE)/final.def

final-tile: $(TILE)/final.def

# ABSTRACT
# From the routed tile, because the pin placer moves the spine pins after the
# floorplan. TILE_ABSTRACT_STAGE=floorplan gives an early abstract for trials
# of the top, whose spine pins are not those of the GDS.
TILE_ABSTRACT_STAGE ?= final
TILE_ABSTRACT_DB = $(if $(filter final,$(TILE_ABSTRACT_STAGE)),$(TILE)/final.odb,$(TILE)/floorplan.odb)

$(TILE)/cre_tile.lef: $(TILE_ABSTRACT_DB) scripts/tile_abstract.py flow/common/geometry.tcl
	$(call export_db,$(TILE_ABSTRACT_DB),EXPORT_LEF=$(TILE_WORK)/cre_tile_raw.lef)
	$(PYTHON) scripts/tile_abstract.py $(TILE_WORK)/cre_tile_raw.lef $@ --geometry flow/common/geometry.tcl

abstract-tile: $(TILE)/cre_tile.lef

# TIMING VIEWS
# One view a corner, each from a session of its own, against the extracted
# parasitics of the final database.
TILE_VIEW_LIBS_ss = $(ASAP7_SLOW_LIBS)
TILE_VIEW_LIBS_tt = $(ASAP7_TYPICAL_LIBS)
TILE_VIEW_LIBS_ff = $(ASAP7_FAST_LIBS)

$(TILE)/cre_tile_%.lib: $(TILE)/final.def flow/tile/views.tcl
	grep -v set_driving_cell $(TILE_SDC) > $(TILE_WORK)/views.sdc
	VIEW_LIBS='$(TILE_VIEW_LIBS_$*)' VIEW_DB=$(TILE)/final.odb VIEW_SDC=$(TILE_WORK)/views.sdc \
	  VIEW_SPEF=$(TILE)/final.spef VIEW_LIB=$@ \
	  $(PNR) flow/tile/views.tcl > $(TILE_WORK)/views_$*.log 2>&1

views-tile: $(TILE)/cre_tile_ss.lib $(TILE)/cre_tile_tt.lib $(TILE)/cre_tile_ff.lib

# EQUIVALENCE
# Scan is held off and the scan outputs, which only the netlist drives, are
# left out on both sides.
TILE_EQUIV = $(call prove_equal,cre_tile,$(TILE_RTL_COPY),$(1),$(2),$(TILE)/stages,,scan_out,scan_en=0,core_clk scan_clk)

equiv-synth-tile: $(TILE)/synth.v
	$(call TILE_EQUIV,$(TILE)/synth.v,$(TILE_WORK)/equiv_synth)

equiv-tile: $(TILE)/repaired.odb
	$(call TILE_EQUIV,$(TILE)/repaired.v,$(TILE_WORK)/equiv_placed)

equiv-final-tile: $(TILE)/final.def
	$(call TILE_EQUIV,$(TILE)/final.v,$(TILE_WORK)/equiv_final)

# CHECKS AND PICTURE
check-tile: $(TILE)/repaired.odb
	$(PYTHON) scripts/check_floorplan.py tile --def $(TILE)/repaired.def \
	  --geometry flow/common/geometry.tcl --config flow/tile/config.mk

picture-tile: $(TILE)/repaired.odb
	PICTURE_LEFS='$(ASAP7_LEFS)' PICTURE_DEF=$(TILE)/repaired.def PICTURE_PNG=$(TILE)/tile.png PICTURE_WIDTH=400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(TILE)/picture.log 2>&1

# The routed picture is cut to 64 colours, to keep the copy in runs/ small.
picture-final-tile: $(TILE)/final.def
	PICTURE_LEFS='$(ASAP7_LEFS)' PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$(TILE)/tile_final.png PICTURE_WIDTH=400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(TILE)/picture_final.log 2>&1
	convert $(TILE)/tile_final.png -colors 64 PNG8:$(TILE)/tile_final.png

check-final-tile: $(TILE)/final.def
	$(PYTHON) scripts/check_floorplan.py tile --def $(TILE)/final.def \
	  --geometry flow/common/geometry.tcl --config flow/tile/config.mk

# The check must fail on a layout whose read pin is one track off its SRAM pin,
# on one in which a flop on a chain carries a spare's name, and on one in
# which the tile gate takes SE from test_mode.
check-tile-fault: $(TILE)/repaired.odb
	cp $(TILE)/repaired.def $(TILE_WORK)/moved_pin.def
	$(PYTHON) scripts/move_pin.py $(TILE_WORK)/moved_pin.def 'rd_data_a[7]' 0 0.048
	! $(PYTHON) scripts/check_floorplan.py tile --def $(TILE_WORK)/moved_pin.def \
	  --geometry flow/common/geometry.tcl --config flow/tile/config.mk
	sed 's/ reset_n\$$_DFF_P_ / spare_99_flop0 /g' $(TILE)/repaired.def > $(TILE_WORK)/spare_on_chain.def
	! cmp -s $(TILE)/repaired.def $(TILE_WORK)/spare_on_chain.def
	! $(PYTHON) scripts/check_floorplan.py tile --def $(TILE_WORK)/spare_on_chain.def \
	  --geometry flow/common/geometry.tcl --config flow/tile/config.mk > $(TILE_WORK)/spare_on_chain.log
	grep -q '^MISS  every scan flop is on a chain .*spare_99_flop0 on one' $(TILE_WORK)/spare_on_chain.log
	sed -e 's/ ( u_tile_gate\.u_icg SE )//' -e 's/^\( *- test_mode ( PIN test_mode )\)/\1 ( u_tile_gate.u_icg SE )/' \
	  $(TILE)/repaired.def > $(TILE_WORK)/gate_on_test_mode.def
	! cmp -s $(TILE)/repaired.def $(TILE_WORK)/gate_on_test_mode.def
	! $(PYTHON) scripts/check_floorplan.py tile --def $(TILE_WORK)/gate_on_test_mode.def \
	  --geometry flow/common/geometry.tcl --config flow/tile/config.mk > $(TILE_WORK)/gate_on_test_mode.log
	grep -q '^MISS  scan_en reaches .*test_mode on the SE pin of u_tile_gate.u_icg' $(TILE_WORK)/gate_on_test_mode.log

# The checks read the legalized placement, because global placement may still
# leave a few cells over the notch walls.
ci-tile: synth-tile floorplan-tile place-tile repair-tile check-tile equiv-tile

-include tests/tests.mk
include tests/gating/gating.mk

# CONTINUOUS INTEGRATION
# CI runs in three lanes side by side (make -j 3 ci), each pinned to its own
# cores so that together they take the machine's 15. The top's mutants have 8,
# the sign-off runs of both benches have 3, and the layout, its checks and the
# top's early run have 4. The tile's early run waits for the last two lanes
# and takes their 7 cores. Within a lane the steps run one at a time.
CI               = $(BUILD)/ci
CI_MUTANT_JOBS   ?= 8
CI_FUNCTION_JOBS ?= 3
CI_THREADS       ?= 4
CI_EARLY_JOBS    ?= 7
CI_LANE          = $(MAKE) --no-print-directory -j1

.PHONY: ci ci-model ci-function ci-mutants ci-layout ci-early ci-early-tile ci-early-top ci-dft \
  ci-lane-layout ci-lane-early

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py

ci-function:
	signoff run signoff/cre_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	  --out $(CI)/tile-function
	signoff run signoff/cre_top.toml --only lock,design,bench,coverage -j $(CI_FUNCTION_JOBS) --out $(CI)/top-function

# Elaboration and the proofs take most of this run, on one core each, so more
# cores would shorten only its simulations.
ci-mutants:
	signoff run signoff/cre_top.toml --only mutants -j $(CI_MUTANT_JOBS) --out $(CI)/top-mutants

ci-early-tile: repair-tile
	signoff run signoff/cre_tile.toml --early $(TILE)/repaired.def -j $(THREADS) --out $(CI)/tile-early

ci-early-top: place-top
	signoff run signoff/cre_top.toml --early $(TOP_BUILD)/placed.def -j $(THREADS) --out $(CI)/top-early

ci-early: ci-early-tile ci-early-top

ci-dft: repair-tile
	$(MAKE) --no-print-directory chains-tile chains-fault scan-flush-tile scan-flush-tile-fault \
	  scan-capture-gates-tile scan-capture-gates-tile-fault bist-status bist-status-fault \
	  xprop-tile xprop-top xprop-tile-fault xprop-top-fault xprop-gate-fault eco-paths-fault \
	  gating-activity gating-activity-fault gating-count-fault

# The tile is the main partition, so it is taken through placement, and then
# on to its timing views and abstract for the top's placement. The top is
# built in a second make, after the tile's views exist, because its file lists
# take the tile's Liberty view only if it is there when make reads them.
# Without it the paths through the tiles are untimed.
ci-layout:
	$(CI_LANE) THREADS=$(CI_THREADS) ci-model ci-tile check-tile-fault views-tile
	$(CI_LANE) THREADS=$(CI_THREADS) ci-top check-placed-tile check-placed-top check-placed-fault cell-mix-fault \
	  spares-fault spares-placed-tile spares-placed-top

ci-lane-layout: ci-layout
	$(CI_LANE) THREADS=$(CI_THREADS) ci-early-top ci-dft

ci-lane-early: ci-function ci-lane-layout
	$(CI_LANE) THREADS=$(CI_EARLY_JOBS) ci-early-tile

ci: ci-mutants ci-lane-early

# PLACED DESIGN CHECKS
# Both levels stop on a constraint that matches nothing, an unconstrained
# endpoint, a macro off the die or a supply pin on no net. The tile is also
# held to a legal placement after detailed placement.
SRAM_LIB_VIEW = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
CHECK_TILE_LIBS = $(ASAP7_SLOW_LIBS)
CHECK_TOP_LIBS  = $(ASAP7_SLOW_LIBS) $(SRAM_LIB_VIEW) $(wildcard $(TILE)/cre_tile_ss.lib)
check_placed = CHECK_LIBS='$(1)' CHECK_DB=$(2) CHECK_SDC=$(3) $(4) $(PNR) flow/common/check_placed.tcl
damage_db = DAMAGE=$(1) DAMAGE_DB=$(2) DAMAGE_OUT=$(3) $(PNR) flow/common/damage_db.tcl

.PHONY: check-placed-tile check-placed-top check-placed-fault

check-placed-tile: $(TILE)/repaired.odb
	$(call check_placed,$(CHECK_TILE_LIBS),$(TILE)/repaired.odb,$(TILE_SDC),CHECK_LEGAL=1)

check-placed-top: $(TOP_BUILD)/placed.odb
	$(call check_placed,$(CHECK_TOP_LIBS),$(TOP_BUILD)/placed.odb,$(TOP_SDC),)

# The checks must fail on an open supply pin, a macro off the die and a
# constraint on a pin that does not exist.
check-placed-fault: $(TILE)/repaired.odb $(TOP_BUILD)/placed.odb
	mkdir -p $(CI)/damaged
	$(call damage_db,open_supply,$(TILE)/repaired.odb,$(CI)/damaged/open_supply.odb) > $(CI)/damaged/open_supply.log 2>&1
	! $(call check_placed,$(CHECK_TILE_LIBS),$(CI)/damaged/open_supply.odb,$(TILE_SDC),) > $(CI)/damaged/open_supply.check 2>&1
	grep -q 'is on no net' $(CI)/damaged/open_supply.check
	$(call damage_db,macro_outside,$(TOP_BUILD)/placed.odb,$(CI)/damaged/macro_outside.odb) > $(CI)/damaged/macro_outside.log 2>&1
	! $(call check_placed,$(CHECK_TOP_LIBS),$(CI)/damaged/macro_outside.odb,$(TOP_SDC),) > $(CI)/damaged/macro_outside.check 2>&1
	grep -q 'lies outside the die' $(CI)/damaged/macro_outside.check
	cp $(TILE_SDC) $(CI)/damaged/unmatched.sdc
	echo 'set_false_path -from [get_pins no_such_cell/CLK]' >> $(CI)/damaged/unmatched.sdc
	! $(call check_placed,$(CHECK_TILE_LIBS),$(TILE)/repaired.odb,$(CI)/damaged/unmatched.sdc,) > $(CI)/damaged/unmatched.check 2>&1
	grep -q 'matches nothing' $(CI)/damaged/unmatched.check

# CELL MIX
# SLVT share of the cells and hold-buffer share of the cell area, against
# the specification's 35% and 8%.
.PHONY: cell-mix-tile cell-mix-top cell-mix-block cell-mix-fault hold-trace-top

cell-mix-tile: $(TILE)/final.def
	$(PYTHON) scripts/cell_mix.py $(TILE)/final.def

cell-mix-top: $(CHECK_TOP)/final.def
	$(PYTHON) scripts/cell_mix.py $(CHECK_TOP)/final.def

# The block as a whole: the top's own cells and those of every tile instance.
cell-mix-block: $(CHECK_TOP)/final.def $(TILE)/final.def
	$(PYTHON) scripts/cell_mix.py $(CHECK_TOP)/final.def --partition cre_tile=$(TILE)/final.def

# HOLD CELLS BY PORT
# The top's hold cells, each counted under the input port in its fan-in or
# else under the module whose pin it pads, with the clock arrivals and enable
# paths of the level and bus gates, at FF on sign-off's extraction.
HOLD_TRACE = $(BUILD)/hold_trace

hold-trace-top: $(CHECK_TOP)/final.def
	mkdir -p $(HOLD_TRACE)
	TRACE_LIBS='$(ASAP7_FAST_LIBS) $(SRAM_LIB) $(TILE_LIB_FAST)' TRACE_ODB=$(CHECK_TOP)/final.odb \
	  TRACE_SPEF=$(BUILD)/signoff/cre_top/parasitics/FF.spef TRACE_SDC=constraints/cre_top_func.sdc \
	  TRACE_OUT=$(HOLD_TRACE)/top TRACE_GATES='*u_beat_gate.u_icg *u_bus_gate.u_icg' \
	  $(PNR) scripts/hold_trace.tcl > $(HOLD_TRACE)/top.log 2>&1 || { tail -n 20 $(HOLD_TRACE)/top.log; exit 1; }
	$(PYTHON) scripts/hold_summary.py $(HOLD_TRACE)/top/hold_cells.tsv > $(HOLD_TRACE)/top.txt
	cat $(HOLD_TRACE)/top.txt $(HOLD_TRACE)/top/mean.txt

# The check must fail on a layout with half its cells in SLVT and a third of
# its area in hold buffers, and on the spare cluster case, whose spares would
# bring both shares under their limits if they were counted.
cell-mix-fault:
	mkdir -p $(CI)
	! $(PYTHON) scripts/cell_mix.py tests/cases/cell_mix_slvt.def > $(CI)/cell_mix_fault.log 2>&1
	grep -q 'MISS  SLVT cells' $(CI)/cell_mix_fault.log
	grep -q 'MISS  hold buffer area' $(CI)/cell_mix_fault.log
	! $(PYTHON) scripts/cell_mix.py tests/cases/spares_open.def > $(CI)/cell_mix_spares.log 2>&1
	grep -q 'MISS  SLVT cells' $(CI)/cell_mix_spares.log
	grep -q 'MISS  hold buffer area' $(CI)/cell_mix_spares.log

# SPARE CELL CHECKS
# Ties, open outputs and the level's mix in every cluster, and the Manhattan
# distance from every register to the nearest cluster, against the limits
# below. At the top the foot of each notch channel, midway between the SRAM
# pair's pin edge and the notch wall on its tile's spine edge, must be as
# close. Spares that a metal-only fix has used are listed one a line in the
# file named by SPARE_USED_TILE or SPARE_USED_TOP.
SPARE_DISTANCE_TILE ?= 35
SPARE_DISTANCE_TOP  ?= 35
SPARE_POINTS_TOP = notch0=52.103,220.320 notch1=148.439,220.320 notch2=244.775,220.320 \
  notch3=341.111,220.320 notch4=52.103,130.008 notch5=148.439,130.008 notch6=244.775,130.008 \
  notch7=341.111,130.008
check_spares = $(PYTHON) scripts/check_spares.py $(1) --level $(2) --report $(3) $(if $(4),--used $(4))
SPARE_TILE_LIMITS = --max-distance $(SPARE_DISTANCE_TILE)
SPARE_TOP_LIMITS = --max-distance $(SPARE_DISTANCE_TOP) $(SPARE_POINTS_TOP:%=--point %)

.PHONY: spares-tile spares-top spares-placed-tile spares-placed-top spares-fault picture-spares

spares-tile: $(TILE)/final.def
	$(call check_spares,$(TILE)/final.def,tile,$(TILE)/spares.txt,$(SPARE_USED_TILE)) $(SPARE_TILE_LIMITS)

spares-top: $(CHECK_TOP)/final.def
	$(call check_spares,$(CHECK_TOP)/final.def,top,$(CHECK_TOP)/spares.txt,$(SPARE_USED_TOP)) $(SPARE_TOP_LIMITS)

spares-placed-tile: $(TILE)/repaired.odb
	$(call check_spares,$(TILE)/repaired.def,tile,$(TILE)/spares_placed.txt,) $(SPARE_TILE_LIMITS)

# The top is checked after global placement, which leaves a few registers
# over the macros, where no row is. Legalization moves them into the rows, so
# they are left out here and counted.
spares-placed-top: $(TOP_BUILD)/placed.odb
	$(call check_spares,$(TOP_BUILD)/placed.def,top,$(TOP_BUILD)/spares_placed.txt,) $(SPARE_TOP_LIMITS) \
	  --skip-off-rows

# Pictures of the clusters over the registers, each with the diamond that
# it reaches.
picture-spares: $(TILE)/final.def $(TOP_BUILD)/final.def
	$(PYTHON) scripts/spare_picture.py $(TOP_BUILD)/final.def --lef $(SRAM_LEF) --lef $(TILE)/cre_tile.lef \
	  --reach $(SPARE_DISTANCE_TOP) --output $(TOP_BUILD)/spares.svg
	$(PYTHON) scripts/spare_picture.py $(TILE)/final.def --reach $(SPARE_DISTANCE_TILE) --output $(TILE)/spares.svg

# The check must fail on a cluster with one input floating, one output
# driving a net and its flops clocked from a tie net.
spares-fault:
	mkdir -p $(CI)
	! $(PYTHON) scripts/check_spares.py tests/cases/spares_open.def --level tile --report $(CI)/spares_fault.txt \
	  > $(CI)/spares_fault.log 2>&1
	grep -q '^MISS  spare_00_inv0 input A is on no net' $(CI)/spares_fault.log
	grep -q '^MISS  spare_00_nand1 output Y drives fix_0' $(CI)/spares_fault.log
	grep -q '^MISS  spare_00_flop0 clock pin is on spare_00_low, which clocks no register' $(CI)/spares_fault.log

# SHIFT POWER AND DROP
# Power and static drop of each final layout with every chain shifting random
# fill under the staggered scan clocks, from the benches' shift test. These
# never start the layout flow. A shift run takes its tile power and its
# window as numbers, which [vars] cannot give, so each run reads a short
# configuration that includes the level's own and adds them.
SHIFT_OUT ?= $(BUILD)/ir-shift
# The shift runs start from the top's configuration without the SRAM power
# that the functional run adds, since test mode stops the SRAM clocks.
SHIFT_TOP_CONFIG ?= signoff/cre_top_common.toml
SHIFT_CONFIG = $(SHIFT_OUT)-config
SHIFT_ESTIMATE = $(SHIFT_OUT)-estimate
SHIFT_POWER = -D power_workload=+test=shift -D power_mode=shift -j $(THREADS)
SHIFT_IR = $(PYTHON) scripts/shift_ir.py

# Windows
# The mean holds 590 whole shift cycles, from SHIFT_MEAN_NS, which leaves out
# the resets and the running core clock ahead of the shift in both benches.
# SHIFT_EDGE_NS is a group-0 shift edge in the middle of the shift test, and
# groups 1 to 3 follow 2.5 ns apart. A window opens 0.25 ns before
# its edge and lasts 1.2 ns, just over the stopped core clock's period, which
# the power check takes as the shortest cycle a window may hold. It closes
# before the scan inputs change, 1 ns after the group-3 edge.
SHIFT_MEAN_NS = 100 6000
SHIFT_EDGE_NS = 3005
SHIFT_GROUPS = 0 1 2 3
shift_window = $(shell $(PYTHON) -c 'edge = $(SHIFT_EDGE_NS) + 2.5 * $(1); print(round(edge - 0.25, 3), round(edge + 0.95, 3))')

.PHONY: ir-shift-tile ir-shift-top ir-shift-tile-mean ir-shift-tile-edge ir-shift-top-mean \
  ir-shift-top-edges $(SHIFT_GROUPS:%=ir-shift-top-group%) ir-shift-gated-fault ir-shift-estimate \
  ir-shift-fault

ir-shift-tile: ir-shift-tile-mean ir-shift-tile-edge
	$(SHIFT_IR) measured --drop $(SHIFT_OUT)-tile $(SHIFT_OUT)-tile-edge

ir-shift-top: ir-shift-top-mean ir-shift-gated-fault ir-shift-estimate ir-shift-fault
	$(SHIFT_IR) measured --drop $(SHIFT_OUT)-top
	$(SHIFT_IR) gated $(SHIFT_OUT)-top
	$(SHIFT_IR) measured $(SHIFT_GROUPS:%=$(SHIFT_OUT)-top-group%)
	cat $(SHIFT_ESTIMATE)/summary.txt

# Tile runs
ir-shift-tile-mean:
	mkdir -p $(SHIFT_CONFIG)
	$(SHIFT_IR) config signoff/cre_tile.toml --window $(SHIFT_MEAN_NS) --out $(SHIFT_CONFIG)/tile.toml
	signoff run $(SHIFT_CONFIG)/tile.toml $(SHIFT_POWER) --only power,ir --out $(SHIFT_OUT)-tile

ir-shift-tile-edge:
	mkdir -p $(SHIFT_CONFIG)
	$(SHIFT_IR) config signoff/cre_tile.toml --window $(call shift_window,0) --out $(SHIFT_CONFIG)/tile-edge.toml
	signoff run $(SHIFT_CONFIG)/tile-edge.toml $(SHIFT_POWER) --only power,ir --out $(SHIFT_OUT)-tile-edge

# Top runs
# Every tile counts at the tile's own shift power, and each SRAM at what its
# Liberty gives under the shift activity.
ir-shift-top-mean: ir-shift-tile-mean
	mkdir -p $(SHIFT_CONFIG)
	$(SHIFT_IR) config $(SHIFT_TOP_CONFIG) --name cre_top --tile-power $(SHIFT_OUT)-tile --window $(SHIFT_MEAN_NS) \
	  --out $(SHIFT_CONFIG)/top.toml
	signoff run $(SHIFT_CONFIG)/top.toml $(SHIFT_POWER) --only power,ir --out $(SHIFT_OUT)-top

# Power alone in each group's window, for the top's own cells and SRAMs
ir-shift-top-edges: $(SHIFT_GROUPS:%=ir-shift-top-group%)

$(SHIFT_GROUPS:%=ir-shift-top-group%): ir-shift-top-group%: ir-shift-tile-edge
	mkdir -p $(SHIFT_CONFIG)
	$(SHIFT_IR) config $(SHIFT_TOP_CONFIG) --name cre_top --tile-power $(SHIFT_OUT)-tile-edge \
	  --window $(call shift_window,$*) --out $(SHIFT_CONFIG)/top-group$*.toml
	signoff run $(SHIFT_CONFIG)/top-group$*.toml $(SHIFT_POWER) --only power --out $(SHIFT_OUT)-top-group$*

# SRAM clocks
# The top's figures hold only while test mode stops every SRAM clock, which
# ir-shift-top checks in the pin activity of its run. The check must fail on a
# copy of that activity in which the clocks of the eight u_sram_a run.
ir-shift-gated-fault: ir-shift-top-mean
	rm -rf $(SHIFT_OUT)-gated-fault
	mkdir -p $(SHIFT_OUT)-gated-fault/power $(SHIFT_OUT)-gated-fault/activity
	cp $(SHIFT_OUT)-top/power/instances.tsv $(SHIFT_OUT)-gated-fault/power/
	sed '/u_sram_a\.u_ram\.clk)/s/{0 0}$$/{2e+08 0.5}/' $(SHIFT_OUT)-top/activity/activity.tcl \
	  > $(SHIFT_OUT)-gated-fault/activity/activity.tcl
	! $(SHIFT_IR) gated $(SHIFT_OUT)-gated-fault > $(SHIFT_OUT)-gated-fault/gated.log
	grep -q '^MISS .*u_sram_a\.u_ram\.clk toggles' $(SHIFT_OUT)-gated-fault/gated.log

# Computed drop
# The windows need tiles at different powers, which no sign-off run can take,
# so the top's drop in them is solved again on instance powers: the two tiles
# of the group at their edge power and the other six at their leakage, and the
# top's own cells and SRAMs at what the window's run measured. The scenario
# "measured" repeats the top's mean run, to show how far this solve lies from
# sign-off's.
SHIFT_SCENARIOS = measured $(SHIFT_GROUPS:%=group%) inphase
SHIFT_LEFS = $(ASAP7_LEFS) $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(TILE)/cre_tile.lef
shift_loads = $(SHIFT_IR) loads $(1) --mean $(SHIFT_OUT)-top \
  --windows $(SHIFT_GROUPS:%=$(SHIFT_OUT)-top-group%) --tile-mean $(SHIFT_OUT)-tile \
  --tile-edge $(SHIFT_OUT)-tile-edge --out $(2)/loads.tsv
shift_solve = DROP_LEFS='$(SHIFT_LEFS)' DROP_DEF=$(CHECK_TOP)/final.def DROP_LOADS=$(1)/loads.tsv \
  DROP_SOURCES=$(2) DROP_OUT=$(1) $(PNR) scripts/shift_drop.tcl > $(1)/drop.log 2>&1

ir-shift-estimate: ir-shift-top-mean ir-shift-top-edges
	rm -rf $(SHIFT_ESTIMATE)
	$(SHIFT_IR) sources flow/top/power_sources.toml --out-dir $(SHIFT_ESTIMATE)
	set -e; for scenario in $(SHIFT_SCENARIOS); do \
	  mkdir -p $(SHIFT_ESTIMATE)/$$scenario; \
	  $(call shift_loads,$$scenario,$(SHIFT_ESTIMATE)/$$scenario) >> $(SHIFT_ESTIMATE)/loads.txt; \
	  $(call shift_solve,$(SHIFT_ESTIMATE)/$$scenario,$(SHIFT_ESTIMATE)); \
	done
	cp $(SHIFT_ESTIMATE)/loads.txt $(SHIFT_ESTIMATE)/summary.txt
	$(SHIFT_IR) judge $(SHIFT_SCENARIOS:%=$(SHIFT_ESTIMATE)/%) >> $(SHIFT_ESTIMATE)/summary.txt || \
	  { cat $(SHIFT_ESTIMATE)/summary.txt; exit 1; }

# The judge must fail on the top's measured loads taken twenty times over,
# which put its grid past the top's share.
ir-shift-fault: ir-shift-top-mean ir-shift-tile-edge
	rm -rf $(SHIFT_OUT)-fault
	$(SHIFT_IR) sources flow/top/power_sources.toml --out-dir $(SHIFT_OUT)-fault
	$(call shift_loads,measured,$(SHIFT_OUT)-fault) --scale 20
	$(call shift_solve,$(SHIFT_OUT)-fault,$(SHIFT_OUT)-fault)
	! $(SHIFT_IR) judge $(SHIFT_OUT)-fault > $(SHIFT_OUT)-fault/judge.log
	grep -q '^MISS .* VDD ' $(SHIFT_OUT)-fault/judge.log
