FLAT       := build/flat
FLAT_TILE  := build/cre_tile
FLAT_SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLAT TIMING
# Both levels' netlists and parasitics in one design, one mode and corner a
# session. The targets name no stage of either flow as a prerequisite, so a
# missing input fails the run and never starts a build.
FLAT_MODES   = func shift capture bist
FLAT_CORNERS = ss ff
FLAT_RUNS    = $(foreach corner,$(FLAT_CORNERS),$(FLAT_MODES:%=%_$(corner)))
FLAT_LIBS_ss = $(ASAP7_SLOW_LIBS) $(FLAT_SRAM_LIB)
FLAT_LIBS_ff = $(ASAP7_FAST_LIBS) $(FLAT_SRAM_LIB)

# Until the top's final stage exists, FLAT_TOP_STAGE=routed takes the routed
# database, extracted here, and cts (or repaired) takes that stage with the
# top's wires estimated from its placement.
FLAT_TOP_STAGE ?= final
ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST ?= $(CHECK_TOP)/final.v
FLAT_TOP_SPEF    ?= $(CHECK_TOP)/final.spef
FLAT_TOP_NOTE     = top routed, extracted parasitics
else ifeq ($(FLAT_TOP_STAGE),routed)
FLAT_TOP_NETLIST ?= build/flat-estimate/routed.v
FLAT_TOP_SPEF    ?= build/flat-estimate/routed.spef
FLAT_TOP_NOTE     = top routed without fill ($(TOP_BUILD)/routed.odb), extracted here
FLAT_EXTRACT      = ESTIMATE_RULES=$(ASAP7_DIR)/rcx_patterns.rules
else
FLAT_TOP_NETLIST ?= build/flat-estimate/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF    ?= build/flat-estimate/$(FLAT_TOP_STAGE).spef
FLAT_TOP_NOTE     = top at $(FLAT_TOP_STAGE) ($(TOP_BUILD)/$(FLAT_TOP_STAGE).odb), wires estimated from placement
endif
FLAT_TILE_NETLIST ?= $(FLAT_TILE)/final.v
FLAT_TILE_SPEF    ?= $(FLAT_TILE)/final.spef

# $(call flat_session,MODE,CORNER,FOLDER,TILE_SPEF)
flat_session = FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_SDC=constraints/cre_top_$(1).sdc FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(4) \
  FLAT_REPORT=$(3)/$(1)_$(2).txt FLAT_PATHS=$(3)/$(1)_$(2).paths FLAT_CLOCKS=$(3)/$(1)_$(2).clocks \
  $(PNR) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
  && echo "flat $(1) $(2) done" || echo "MISS  flat session $(1) $(2) stopped, see $(3)/$(1)_$(2).log"

.PHONY: flat-estimate flat-timing flat-timing-fault tile-clock-pins tile-clock-pins-fault

flat-estimate:
	mkdir -p build/flat-estimate
	ESTIMATE_LIBS='$(ASAP7_SLOW_LIBS) $(FLAT_SRAM_LIB) $(wildcard $(FLAT_TILE)/cre_tile_ss.lib)' \
	  ESTIMATE_DB=$(TOP_BUILD)/$(FLAT_TOP_STAGE).odb ESTIMATE_VERILOG=$(FLAT_TOP_NETLIST) \
	  ESTIMATE_SPEF=$(FLAT_TOP_SPEF) PLATFORM_DIR=$(ASAP7_DIR) TOP_FLOW_DIR=flow/top $(FLAT_EXTRACT) \
	  $(PNR) scripts/flat_estimate.tcl > build/flat-estimate/$(FLAT_TOP_STAGE).log 2>&1

flat-timing: $(if $(filter-out final,$(FLAT_TOP_STAGE)),flat-estimate)
	rm -f $(FLAT)/*_ss.* $(FLAT)/*_ff.* $(FLAT)/summary.txt
	mkdir -p $(FLAT)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_session,$(mode),$(corner),$(FLAT),$(FLAT_TILE_SPEF));))
	$(PYTHON) scripts/flat_summary.py $(FLAT) $(FLAT_RUNS) --out $(FLAT)/summary.txt \
	  --note '$(FLAT_TOP_NOTE): $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)' \
	  --note 'tile: $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)' \
	  --note 'port budgets count from the mean arrival at the registers of both levels'

# The run must fail on a tile whose res_valid wire carries 5,000 times its
# extracted capacitance, with a boundary path more than a nanosecond short,
# which no real layout of this block comes near.
flat-timing-fault: $(if $(filter-out final,$(FLAT_TOP_STAGE)),flat-estimate)
	rm -rf build/flat-fault
	mkdir -p build/flat-fault
	$(PYTHON) scripts/spef_scale.py $(FLAT_TILE_SPEF) res_valid 5000 build/flat-fault/tile.spef
	@$(call flat_session,func,ss,build/flat-fault,build/flat-fault/tile.spef)
	! $(PYTHON) scripts/flat_summary.py build/flat-fault func_ss --out build/flat-fault/summary.txt \
	  > build/flat-fault/summary.log
	grep -q '^MISS  func ss boundary_setup' build/flat-fault/summary.log
	awk '$$1 == "boundary_setup" && $$2 < -1000 { found = 1 } END { exit !found }' build/flat-fault/func_ss.txt

# TILE CLOCK PINS
# Arrival of each clock at each tile's clock pins in the top's layout, against
# the insertion delay of the tile's view at the same corner and the skew
# between the levels in the timing budgets. The functional and capture files
# give the clocks, because the flow file leaves test_mode free, and its input
# delay then reaches the registers through the select pins of the clock muxes.
CLOCK_TOP_STAGE ?= $(if $(wildcard $(CHECK_TOP)/final.odb),final,cts)
CLOCK_SPEF = $(or $(if $(filter final,$(CLOCK_TOP_STAGE)),$(CHECK_TOP)/final.spef), \
  $(if $(filter routed,$(CLOCK_TOP_STAGE)),build/flat-estimate/routed.spef),estimate)
CLOCK_NOTE = top at $(CLOCK_TOP_STAGE) ($(CHECK_TOP)/$(CLOCK_TOP_STAGE).odb), \
  $(if $(filter estimate,$(CLOCK_SPEF)),wires estimated from placement,parasitics $(CLOCK_SPEF))
CLOCK_MODES = func capture

# $(call clock_pins,MODE,CORNER)
clock_pins = CLOCK_LIBS='$(FLAT_LIBS_$(2)) $(FLAT_TILE)/cre_tile_$(2).lib' \
  CLOCK_DB=$(CHECK_TOP)/$(CLOCK_TOP_STAGE).odb CLOCK_SDC=constraints/cre_top_$(1).sdc \
  CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(FLAT)/clock_pins_$(1)_$(2).txt \
  PLATFORM_DIR=$(ASAP7_DIR) TOP_FLOW_DIR=flow/top \
  $(PNR) scripts/tile_clock_pins.tcl > $(FLAT)/clock_pins_$(1)_$(2).log 2>&1

# Where the flat run has left its register arrivals, they are set beside the
# estimate from the view.
CLOCK_FLAT = $(foreach corner,$(FLAT_CORNERS),$(if $(wildcard $(CLOCK_MODES:%=$(FLAT)/%_$(corner).clocks)), \
  --flat $(corner) $(CLOCK_MODES:%=$(FLAT)/%_$(corner).clocks)))

tile-clock-pins:
	mkdir -p $(FLAT)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(CLOCK_MODES),$(call clock_pins,$(mode),$(corner)) && )) true
	$(PYTHON) scripts/tile_clock_pins.py --out $(FLAT)/tile_clock_pins.txt --note '$(CLOCK_NOTE)' \
	  --note 'flat columns: $(if $(CLOCK_FLAT),the flat run in $(FLAT) (inputs in its summary),not run)' \
	  $(foreach corner,$(FLAT_CORNERS),--corner $(corner) $(FLAT_TILE)/cre_tile_$(corner).lib \
	  $(CLOCK_MODES:%=$(FLAT)/clock_pins_%_$(corner).txt)) $(CLOCK_FLAT)

# The check must fail on core_clk when the fast corner's arrivals meet the
# slow view.
tile-clock-pins-fault:
	mkdir -p build/flat-fault-clocks
	! $(PYTHON) scripts/tile_clock_pins.py --out build/flat-fault-clocks/tile_clock_pins.txt \
	  --corner ff $(FLAT_TILE)/cre_tile_ss.lib $(CLOCK_MODES:%=$(FLAT)/clock_pins_%_ff.txt) \
	  > build/flat-fault-clocks/tile_clock_pins.log
	grep -q '^MISS  ff tile.*/core_clk' build/flat-fault-clocks/tile_clock_pins.log
