METAL_ECO := build/metal_eco
METAL_ECO_CHANGES = eco/spare_buffer_trial.txt
METAL_ECO_CONFIG  = signoff/cre_top_metal_trial.toml
METAL_ECO_CHECKS  = frozen,equiv,routing

# METAL-ONLY ECO
# A gate-level change on spare cells, made in the wires and vias of a level's
# final database and routed again net by net. The routing layers are the
# level's own, read from its flow settings, and 64 detailed routing
# iterations are the flow's default.
# $(call metal_eco,FLOW_CONFIG,DB,CHANGES,OUT)
flow_setting = $(shell sed -n 's/^export $(2) *[?:]*= *//p' $(1))
metal_eco = ECO_DB=$(2) ECO_CHANGES=$(3) ECO_OUT=$(4) ECO_ROUTE_ITERATIONS=64 PLATFORM_DIR=$(ASAP7_DIR) \
  MIN_ROUTING_LAYER=$(call flow_setting,$(1),MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call flow_setting,$(1),MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call flow_setting,$(1),MIN_CLK_ROUTING_LAYER) \
  $(PNR) flow/common/metal_eco.tcl > $(4)/metal_eco.log 2>&1

.PHONY: metal-eco-trial metal-eco-trial-stage metal-eco-trial-fault

# TRIAL ON THE TOP
# The change runs on a copy of the released top in a scratch folder, and the
# release stays as it is. No layout stage is a prerequisite, so a missing
# release fails the run and never starts a build.
metal-eco-trial-stage:
	rm -rf $(METAL_ECO)
	mkdir -p $(METAL_ECO)
	cp $(TOP_BUILD)/final.odb $(METAL_ECO)/start.odb
	$(call metal_eco,flow/top/config.mk,$(METAL_ECO)/start.odb,$(METAL_ECO_CHANGES),$(METAL_ECO)) || \
	  { tail -n 20 $(METAL_ECO)/metal_eco.log; exit 1; }
	cat $(METAL_ECO)/metal_eco.rpt

metal-eco-trial: metal-eco-trial-stage
	signoff run $(METAL_ECO_CONFIG) --only $(METAL_ECO_CHECKS) -j $(THREADS) --out $(METAL_ECO)/signoff

# The stage must refuse a spare output put on a net that has a driver, and
# the frozen check must fail on the stage's layout with one spare cell moved
# by one site (0.054 um). The cluster and the net are the trial's, read from
# the line that puts its first buffer on the net.
METAL_ECO_FAULT = $(METAL_ECO)/fault
metal_eco_trial = $(shell sed -n 's|^connect spare_\([0-9]*\)_buf0/A \([^ #]*\).*|$(1)|p' $(METAL_ECO_CHANGES))
METAL_ECO_CLUSTER = $(call metal_eco_trial,\1)
METAL_ECO_NET     = $(call metal_eco_trial,\2)

metal-eco-trial-fault:
	rm -rf $(METAL_ECO_FAULT)
	mkdir -p $(METAL_ECO_FAULT)/stage
	echo 'connect spare_$(METAL_ECO_CLUSTER)_buf0/Y $(METAL_ECO_NET)' > $(METAL_ECO_FAULT)/two_drivers.txt
	! $(call metal_eco,flow/top/config.mk,$(METAL_ECO)/start.odb,$(METAL_ECO_FAULT)/two_drivers.txt,$(METAL_ECO_FAULT)/stage)
	grep -q 'net $(METAL_ECO_NET) has 2 drivers' $(METAL_ECO_FAULT)/stage/metal_eco.log
	cp $(METAL_ECO)/final.def $(METAL_ECO_FAULT)/final.def
	$(PYTHON) scripts/move_instance.py $(METAL_ECO_FAULT)/final.def spare_$(METAL_ECO_CLUSTER)_buf1 0.054 0
	! signoff run $(METAL_ECO_CONFIG) -D eco_layout=$(METAL_ECO_FAULT)/final.def --only frozen \
	  --out $(METAL_ECO_FAULT)/signoff > $(METAL_ECO_FAULT)/signoff.log 2>&1
	grep -q 'fail base_layers: .*spare_$(METAL_ECO_CLUSTER)_buf1 (BUFx2_ASAP7_75t_R new at' $(METAL_ECO_FAULT)/signoff.log

# RELEASE 1.3: ERROR CLEAR
# ERROR becomes write-1-to-clear and ID reads version 2, as a metal-only ECO
# on the release 1.2 top that this checkout builds. The RTL and bench changes
# are patches, applied to a copy of rtl/, tb/, model/ and designs/ in the build folder,
# and the patched RTL is synthesized for the equivalence proofs. The change
# file comes from the release top's final netlist and layout, and must equal
# the copy in eco/, which the integration notes and records quote.
ECO          = build/eco
ECO_SRC      = $(ECO)/src
ECO_TOP      = build/cre_top_eco
ECO_PATCHES  = $(wildcard eco/error_clear_*.patch)
ECO_CHANGES  = eco/error_clear.txt
ECO_CONFIG   = signoff/cre_top_eco.toml
ECO_DESIGN   = $(ECO_SRC)/cre_top.json
ECO_SOURCES  = $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))
ECO_RESULTS  = $(TOP_WORK)/orfs/results/asap7/cre_top/eco
TOP_ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_ORFS))

.PHONY: eco-sources eco-synth eco-changes eco-top eco-signoff

# Patched sources
# A patch that no longer applies fails the target.
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model designs $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || \
	    { echo "$$patch does not apply"; exit 1; }; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/$(TOP_DESIGN) --copy $(ECO_SRC) --output $(ECO_DESIGN)

# Synthesis of the patched RTL
$(ECO)/synth.key: eco-sources FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(TOP_SDC) $(TILE_LIB) tools/synth.tcl tools/tools.mk flow/common/asap7.mk

$(ECO)/synth.v: SYNTH_LIBS += $(TILE_LIB) $(SRAM_LIB)
$(ECO)/synth.v: SYNTH_LEFS += $(SRAM_LEF)
$(ECO)/synth.v: $(ECO)/synth.key
	rm -rf $(ECO)/synth $(ECO)/rtl
	mkdir -p $(ECO)/synth $(ECO)/rtl
	cp $(ECO_SOURCES) $(ECO)/rtl/
	$(call synthesize,cre_top,$(addprefix $(ECO)/rtl/,$(notdir $(TOP_SOURCES))),$(TOP_SDC),$(ECO)/synth,cre_tile)
	cp $(ECO)/synth/synth.v $@

eco-synth: $(ECO)/synth.v

# Change file
$(ECO)/error_clear.txt: $(TOP_BUILD)/final.def scripts/eco_changes.py
	mkdir -p $(ECO)
	$(PYTHON) scripts/eco_changes.py --netlist $(TOP_BUILD)/final.v --def $(TOP_BUILD)/final.def \
	  --chains $(TOP_BUILD)/scan_chains.txt --liberty $(ASAP7_SLOW_LIBS) --out $@.tmp \
	  --report $(ECO)/spares.txt --chains-out $(ECO)/scan_chains.txt --used-out $(ECO)/spares_used.txt
	cmp $@.tmp $(ECO_CHANGES) || { echo "the change file made from this top differs from $(ECO_CHANGES)"; exit 1; }
	mv $@.tmp $@

eco-changes: $(ECO)/error_clear.txt

# ECO stage
# The change on a copy of the release top's final database, then its
# netlist, parasitics, reports and GDS in a flow variant of their own. The
# fill and every cell stay where they are, so the flow's fill step is not run.
$(ECO_TOP)/final.def: $(ECO)/error_clear.txt $(TOP_BUILD)/final.def flow/common/metal_eco.tcl
	rm -rf $(ECO)/metal $(ECO_RESULTS) $(ECO_TOP)
	mkdir -p $(ECO)/metal $(ECO_RESULTS) $(ECO_TOP)
	$(STAMP) $(ECO_TOP)/eco.key $(ECO_CHANGES) $(ECO_PATCHES) flow/common/metal_eco.tcl scripts/eco_changes.py
	cp $(ECO)/scan_chains.txt $(ECO)/spares_used.txt $(ECO)/spares.txt $(ECO_TOP)/
	$(call metal_eco,flow/top/config.mk,$(TOP_BUILD)/final.odb,$(ECO)/error_clear.txt,$(ECO)/metal) || \
	  { tail -n 20 $(ECO)/metal/metal_eco.log; exit 1; }
	cp $(ECO)/metal/final.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_BUILD)/routed.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_BUILD)/routed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS_ECO) REPORT_STAGE=final do-6_final.sdc do-6_report
	$(TOP_ORFS_ECO) do-gds
	cp $(ECO)/metal/metal_eco.rpt $(ECO_TOP)/metal_eco.rpt
	cp $(ECO_RESULTS)/6_final.v $(ECO_TOP)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_TOP)/final.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_TOP)/final.spef
	cp $(ECO_RESULTS)/6_final.gds $(ECO_TOP)/final.gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_TOP)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_TOP)/final.def
	cat $(ECO_TOP)/metal_eco.rpt

eco-top: $(ECO_TOP)/final.def

# SIGN-OFF OF THE ECO'D TOP
# Its own configuration, and the project's checks on its final layout: the
# same targets as for the flow's top, pointed at the ECO's layout, chains,
# used spares and patched sources, with outputs of their own.
ECO_CHECKS = CHECK_TOP=$(ECO_TOP) FLAT=$(ECO)/flat DFT=$(ECO)/dft SHIFT_OUT=$(ECO)/ir-shift \
  SHIFT_TOP_CONFIG=$(ECO_CONFIG) SPARE_USED_TOP=$(ECO_TOP)/spares_used.txt \
  DFT_TOP_NETLIST=$(ECO_TOP)/final.v DFT_TOP_CHAINS=$(ECO_TOP)/scan_chains.txt \
  DFT_TOP_USED=$(ECO_TOP)/spares_used.txt RESET_ORDER_NETLIST=$(ECO_TOP)/final.v \
  XPROP_TOP_SOURCES='$(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN) | tr " " "\n" | sed "s|^|$(ECO_SRC)/|" | tr "\n" " ") $(DFT_SRAM_MODEL)'

.PHONY: signoff-top-eco-run signoff-checks-eco handoff-eco

signoff-top-eco-run: eco-sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record

signoff-checks-eco: eco-sources
	$(MAKE) --no-print-directory signoff-checks $(ECO_CHECKS)

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_TOP_BUILD=$(ECO_TOP) HANDOFF_TOP_USED=$(ECO_TOP)/spares_used.txt \
	  HANDOFF_ECO='--eco cre_top $(ECO_CHANGES) $(TOP_BUILD)'


# New paths
# Worst setup and hold slack through every net that the change made, and its
# slew, in each mode at SS and FF, on the parasitics of the ECO'd top's
# sign-off run. It reads that run's folder and starts nothing.
ECO_SIGNOFF = build/signoff/cre_top_eco
ECO_PATH_LIBS_SS = $(ASAP7_SLOW_LIBS) $(SRAM_LIB) $(TILE)/cre_tile_ss.lib
ECO_PATH_LIBS_FF = $(ASAP7_FAST_LIBS) $(SRAM_LIB) $(TILE)/cre_tile_ff.lib
ECO_PATH_MODES = func shift capture bist

.PHONY: eco-paths eco-paths-fault picture-eco
eco-paths:
	mkdir -p $(ECO)/paths
	set -e; for corner in SS FF; do for mode in $(ECO_PATH_MODES); do \
	  PATHS_LIBS="$$([ $$corner = SS ] && echo '$(ECO_PATH_LIBS_SS)' || echo '$(ECO_PATH_LIBS_FF)')" \
	  PATHS_DB=$(ECO_TOP)/final.odb PATHS_SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef \
	  PATHS_SDC=constraints/cre_top_$$mode.sdc PATHS_NETS='eco_*' PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	  PATHS_REPORT=$(ECO)/paths/$${mode}_$$corner.txt $(PNR) scripts/eco_paths.tcl \
	  > $(ECO)/paths/$${mode}_$$corner.log 2>&1 || { tail -n 5 $(ECO)/paths/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/eco_paths.py $(ECO)/paths --out $(ECO)/paths/summary.txt

# The summary must fail on a report with one hold miss.
eco-paths-fault:
	mkdir -p $(ECO)/paths-fault
	! $(PYTHON) scripts/eco_paths.py tests/cases/eco_paths_miss --out $(ECO)/paths-fault/summary.txt \
	  > $(ECO)/paths-fault/summary.log
	grep -q 'misses: eco_clear_mask_0_data_0$$' $(ECO)/paths-fault/summary.txt

# Where the change runs: its spares, the cells it touches and each new
# connection over the tiles and SRAMs.
picture-eco: $(ECO_TOP)/final.def
	$(PYTHON) scripts/eco_picture.py $(ECO_TOP)/final.def --changes $(ECO_CHANGES) --lef $(SRAM_LEF) \
	  --lef $(TILE)/cre_tile.lef --output $(ECO_TOP)/eco.svg
