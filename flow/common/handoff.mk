HANDOFF      := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TILE := $(HANDOFF)/cre_tile
HANDOFF_TOP  := $(HANDOFF)/cre_top
HANDOFF_TILE_BUILD := build/cre_tile
HANDOFF_TOP_BUILD  := build/cre_top

HANDOFF_CORNERS    = ss tt ff
HANDOFF_TILE_MODES = func shift capture
HANDOFF_TOP_MODES  = func shift capture bist
HANDOFF_CELL_LIBS_ss = $(ASAP7_SLOW_LIBS)
HANDOFF_CELL_LIBS_tt = $(ASAP7_TYPICAL_LIBS)
HANDOFF_CELL_LIBS_ff = $(ASAP7_FAST_LIBS)
HANDOFF_SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
HANDOFF_SRAM_LEF = $(ASAP7_DIR)/lef/fakeram7_64x256.lef
HANDOFF_TILE_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_TILE)/cre_tile_%.lib)

# HAND-OFF
# Both levels to GDS with the tile's views and abstract, then the views for
# chip integration. The top is built in a second make, as in ci, so that its
# file lists see the tile's Liberty views. The views never start a layout
# stage: they read the final databases, and a missing one fails the run.
.PHONY: handoff handoff-views handoff-sdc-check handoff-sdc-fault

handoff: final-tile views-tile abstract-tile
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory handoff-views

# COPIES
# A copy is rewritten only when its content differs, so that the views made
# from it are not made again.
# $(call handoff_copy,SOURCE,TARGET)
handoff_copy = mkdir -p $(dir $(2)) && test -s $(1) && { cmp -s $(1) $(2) || cp $(1) $(2); }

$(HANDOFF_TILE)/cre_tile.gds: FORCE
	$(call handoff_copy,$(HANDOFF_TILE_BUILD)/final.gds,$@)

$(HANDOFF_TILE)/cre_tile.v: FORCE
	$(call handoff_copy,$(HANDOFF_TILE_BUILD)/final.v,$@)

$(HANDOFF_TILE)/cre_tile.lef: FORCE
	$(call handoff_copy,$(HANDOFF_TILE_BUILD)/cre_tile.lef,$@)

$(HANDOFF_TILE)/cre_tile_%.lib: FORCE
	$(call handoff_copy,$(HANDOFF_TILE_BUILD)/cre_tile_$*.lib,$@)

$(HANDOFF_TOP)/cre_top.gds: FORCE
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/final.gds,$@)

$(HANDOFF_TOP)/cre_top.v: FORCE
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/final.v,$@)

# PARASITICS
# The kit's extraction rules hold one process corner, so the flow's single
# extraction of each final database serves SS, TT and FF alike. The manifest
# checks the rules and says so.
$(HANDOFF_TILE)/cre_tile_%.spef: FORCE
	$(call handoff_copy,$(HANDOFF_TILE_BUILD)/final.spef,$@)

$(HANDOFF_TOP)/cre_top_%.spef: FORCE
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/final.spef,$@)

# TOP ABSTRACT AND TIMING VIEWS
# As for the tile: one corner a session, from the flow's constraints without
# the driving cell, against the top's extracted parasitics. The tiles are
# timed by their own views of the same corner, and the SRAMs by the typical
# view with the constraints' derate.
# The layout was made with a run-time technology LEF that has an OVERLAP
# layer, which the kit's does not, so the abstract's OVERLAP shapes are
# dropped and the shipped LEF names only the kit's layers.
$(HANDOFF_TOP)/cre_top.lef: $(HANDOFF_TOP_BUILD)/final.odb flow/common/export.tcl scripts/lef_drop_layer.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	EXPORT_DB=$< EXPORT_LEF=$(HANDOFF_WORK)/cre_top_raw.lef $(PNR) flow/common/export.tcl > $(HANDOFF_WORK)/cre_top_abstract.log 2>&1
	$(PYTHON) scripts/lef_drop_layer.py $(HANDOFF_WORK)/cre_top_raw.lef $@ --layer OVERLAP

$(HANDOFF_TOP)/cre_top_%.lib: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.spef \
  constraints/cre_top.sdc flow/tile/views.tcl $(HANDOFF_TILE)/cre_tile_%.lib
	mkdir -p $(@D) $(HANDOFF_WORK)
	grep -v set_driving_cell constraints/cre_top.sdc > $(HANDOFF_WORK)/cre_top_views_$*.sdc
	VIEW_LIBS='$(HANDOFF_CELL_LIBS_$*) $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE)/cre_tile_$*.lib' \
	  VIEW_DB=$(HANDOFF_TOP_BUILD)/final.odb VIEW_SDC=$(HANDOFF_WORK)/cre_top_views_$*.sdc \
	  VIEW_SPEF=$(HANDOFF_TOP_BUILD)/final.spef VIEW_LIB=$@ \
	  $(PNR) flow/tile/views.tcl > $(HANDOFF_WORK)/cre_top_views_$*.log 2>&1

# STAND-ALONE CONSTRAINTS
# Each mode's file at each corner is timed on the final database with the
# parasitics, which gives the reference arrivals and each output's credit.
# The stand-alone file carries them as numbers and is timed again alone. The
# work folders are named LEVEL_MODE_CORNER.
handoff_mode   = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

# $(call handoff_session,LIBS,LAYOUT_FOLDER,SDC,FIGURES,REFERENCES)
handoff_session = HANDOFF_LIBS='$(1)' HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(2)/final.spef \
  HANDOFF_SDC=$(3) HANDOFF_FIGURES=$(4) $(if $(5),HANDOFF_REFERENCES=$(5)) \
  $(PNR) scripts/handoff_timing.tcl > $(4:.figures=.log) 2>&1 || { tail -n 5 $(4:.figures=.log); exit 1; }

# $(call handoff_write_sdc,LEVEL,LAYOUT_FOLDER,OUTPUT)
handoff_write_sdc = $(PYTHON) scripts/handoff_sdc.py --sdc constraints/$(1)_$(handoff_mode).sdc \
  --references $(HANDOFF_WORK)/$(1)_$*/references.txt --corner $(handoff_corner) \
  --layout $(2)/final.odb --output $(3)

HANDOFF_TILE_LIBS_AT = $(HANDOFF_CELL_LIBS_$(handoff_corner))
HANDOFF_TOP_LIBS_AT  = $(HANDOFF_CELL_LIBS_$(handoff_corner)) $(HANDOFF_SRAM_LIB) \
  $(HANDOFF_TILE)/cre_tile_$(handoff_corner).lib

$(HANDOFF_WORK)/cre_tile_%/project.figures: $(HANDOFF_TILE_BUILD)/final.odb $(HANDOFF_TILE_BUILD)/final.spef \
  $(wildcard constraints/cre_tile_*.sdc) scripts/handoff_timing.tcl
	mkdir -p $(@D)
	@$(call handoff_session,$(HANDOFF_TILE_LIBS_AT),$(HANDOFF_TILE_BUILD),constraints/cre_tile_$(handoff_mode).sdc,$@,$(@D)/references.txt)

$(HANDOFF_WORK)/cre_top_%/project.figures: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.spef \
  $(wildcard constraints/cre_top_*.sdc) scripts/handoff_timing.tcl $(HANDOFF_TILE_LIBS)
	mkdir -p $(@D)
	@$(call handoff_session,$(HANDOFF_TOP_LIBS_AT),$(HANDOFF_TOP_BUILD),constraints/cre_top_$(handoff_mode).sdc,$@,$(@D)/references.txt)

$(HANDOFF_TILE)/sdc/cre_tile_%.sdc: $(HANDOFF_WORK)/cre_tile_%/project.figures scripts/handoff_sdc.py
	mkdir -p $(@D)
	$(call handoff_write_sdc,cre_tile,$(HANDOFF_TILE_BUILD),$@)

$(HANDOFF_TOP)/sdc/cre_top_%.sdc: $(HANDOFF_WORK)/cre_top_%/project.figures scripts/handoff_sdc.py
	mkdir -p $(@D)
	$(call handoff_write_sdc,cre_top,$(HANDOFF_TOP_BUILD),$@)

$(HANDOFF_WORK)/cre_tile_%/standalone.figures: $(HANDOFF_TILE)/sdc/cre_tile_%.sdc scripts/handoff_timing.tcl
	@$(call handoff_session,$(HANDOFF_TILE_LIBS_AT),$(HANDOFF_TILE_BUILD),$<,$@,)

$(HANDOFF_WORK)/cre_top_%/standalone.figures: $(HANDOFF_TOP)/sdc/cre_top_%.sdc scripts/handoff_timing.tcl \
  $(HANDOFF_TILE_LIBS)
	@$(call handoff_session,$(HANDOFF_TOP_LIBS_AT),$(HANDOFF_TOP_BUILD),$<,$@,)

# COMPARISON
# The worst setup and hold slack, of the design and through every port, must
# agree within 1 ps, the timed endpoints must be the same, and the
# stand-alone file must read without a warning.
HANDOFF_SDC_CASES = $(foreach mode,$(HANDOFF_TILE_MODES),$(HANDOFF_CORNERS:%=cre_tile_$(mode)_%)) \
  $(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF_CORNERS:%=cre_top_$(mode)_%))
HANDOFF_SDC_FILES = $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF)/$(firstword $(subst _, ,$(case)))_$(word 2,$(subst _, ,$(case)))/sdc/$(case).sdc)

# $(call handoff_case,LABEL,FOLDER,STANDALONE)
handoff_case = --case $(1) $(2)/project.figures $(2)/$(3).figures $(2)/$(3).log

# The first sessions' figures are kept, since the fault case reads them.
.SECONDARY: $(HANDOFF_SDC_CASES:%=$(HANDOFF_WORK)/%/project.figures)

$(HANDOFF)/sdc_check.txt: $(HANDOFF_SDC_CASES:%=$(HANDOFF_WORK)/%/standalone.figures) scripts/handoff_sdc_check.py
	$(PYTHON) scripts/handoff_sdc_check.py --out $@.new \
	  $(foreach case,$(HANDOFF_SDC_CASES),$(call handoff_case,$(case),$(HANDOFF_WORK)/$(case),standalone))
	mv $@.new $@

handoff-sdc-check: $(HANDOFF)/sdc_check.txt

# The comparison must fail on a copy of the tile's functional file at SS with
# the setup budget of res_valid 5 ps larger, and on one that names a port the
# tile does not have.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-sdc-fault: $(HANDOFF_WORK)/cre_tile_func_ss/standalone.figures
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/moved_port $(HANDOFF_FAULT)/unknown_port
	cp $(HANDOFF_WORK)/cre_tile_func_ss/project.figures $(HANDOFF_FAULT)/moved_port/
	cp $(HANDOFF_WORK)/cre_tile_func_ss/project.figures $(HANDOFF_FAULT)/unknown_port/
	awk '$$1 == "set_output_delay" && $$4 == "-max" && /[{]res_valid[}]/ { $$5 += 5 } { print }' \
	  $(HANDOFF_TILE)/sdc/cre_tile_func_ss.sdc > $(HANDOFF_FAULT)/moved_port.sdc
	! cmp -s $(HANDOFF_TILE)/sdc/cre_tile_func_ss.sdc $(HANDOFF_FAULT)/moved_port.sdc
	cp $(HANDOFF_TILE)/sdc/cre_tile_func_ss.sdc $(HANDOFF_FAULT)/unknown_port.sdc
	echo 'set_load 4 [get_ports no_such_port]' >> $(HANDOFF_FAULT)/unknown_port.sdc
	@$(call handoff_session,$(HANDOFF_CELL_LIBS_ss),$(HANDOFF_TILE_BUILD),$(HANDOFF_FAULT)/moved_port.sdc,$(HANDOFF_FAULT)/moved_port/fault.figures,)
	@$(call handoff_session,$(HANDOFF_CELL_LIBS_ss),$(HANDOFF_TILE_BUILD),$(HANDOFF_FAULT)/unknown_port.sdc,$(HANDOFF_FAULT)/unknown_port/fault.figures,)
	! $(PYTHON) scripts/handoff_sdc_check.py --out $(HANDOFF_FAULT)/check.txt \
	  $(call handoff_case,moved_port,$(HANDOFF_FAULT)/moved_port,fault) \
	  $(call handoff_case,unknown_port,$(HANDOFF_FAULT)/unknown_port,fault) > $(HANDOFF_FAULT)/check.log
	grep -q '^MISS  moved_port port res_valid setup slack' $(HANDOFF_FAULT)/check.log
	grep -q '^MISS  unknown_port reading the stand-alone file: .*no_such_port' $(HANDOFF_FAULT)/check.log
	test $$(grep -c '^MISS  moved_port' $(HANDOFF_FAULT)/check.log) -eq 1

# CHAIN DESCRIPTIONS
# From the final netlists, with each flop's place from the final layout. The
# flush and capture of every chain run on the same netlists (dft-checks).
# The layouts' DEF files are read, not named, since naming them would start
# the layout flow.
$(HANDOFF_TILE)/cre_tile_chains.txt: $(HANDOFF_TILE_BUILD)/final.v $(HANDOFF_TILE_BUILD)/final.odb \
  $(HANDOFF_TILE_BUILD)/scan_chains.txt scripts/chain_description.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON) scripts/chain_description.py --top cre_tile --netlist $(HANDOFF_TILE_BUILD)/final.v \
	  --chains $(HANDOFF_TILE_BUILD)/scan_chains.txt --def $(HANDOFF_TILE_BUILD)/final.def \
	  --cells $(DFT_CELLS) --output $@ > $(HANDOFF_WORK)/cre_tile_chains.log

$(HANDOFF_TOP)/cre_top_chains.txt: $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_BUILD)/final.odb \
  $(HANDOFF_TOP_BUILD)/scan_chains.txt $(HANDOFF_TILE)/cre_tile_chains.txt scripts/chain_description.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON) scripts/chain_description.py --top cre_top --netlist $(HANDOFF_TOP_BUILD)/final.v \
	  --chains $(HANDOFF_TOP_BUILD)/scan_chains.txt --def $(HANDOFF_TOP_BUILD)/final.def \
	  --partition $(HANDOFF_TILE)/cre_tile_chains.txt --cells $(DFT_CELLS) --output $@ \
	  $(if $(HANDOFF_TOP_USED),--used $(HANDOFF_TOP_USED)) > $(HANDOFF_WORK)/cre_top_chains.log

# MANIFEST
HANDOFF_VIEWS = \
  $(HANDOFF_TILE)/cre_tile.gds $(HANDOFF_TILE)/cre_tile.lef $(HANDOFF_TILE)/cre_tile.v \
  $(HANDOFF_TILE_LIBS) $(HANDOFF_CORNERS:%=$(HANDOFF_TILE)/cre_tile_%.spef) \
  $(HANDOFF_TILE)/cre_tile_chains.txt \
  $(HANDOFF_TOP)/cre_top.gds $(HANDOFF_TOP)/cre_top.lef $(HANDOFF_TOP)/cre_top.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/cre_top_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/cre_top_%.spef) \
  $(HANDOFF_TOP)/cre_top_chains.txt $(HANDOFF_SDC_FILES) $(HANDOFF)/sdc_check.txt

handoff-views: $(HANDOFF_VIEWS) handoff-sdc-fault scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --rules $(ASAP7_DIR)/rcx_patterns.rules \
	  --layout cre_tile $(HANDOFF_TILE_BUILD) --layout cre_top $(HANDOFF_TOP_BUILD) \
	  --kit-view $(HANDOFF_SRAM_LEF) --kit-view $(HANDOFF_SRAM_LIB) $(HANDOFF_ECO) \
	  --output $(HANDOFF)/MANIFEST.rst $(HANDOFF_VIEWS)
