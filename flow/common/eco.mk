METAL_ECO := build/metal_eco
METAL_ECO_TRIAL   = eco/spare_buffer_trial.txt
METAL_ECO_CHANGES = $(METAL_ECO)/spare_buffer_trial.txt
METAL_ECO_CONFIG  = signoff/cre_top_metal_trial.toml
METAL_ECO_CHECKS  = frozen,equiv,routing,parasitics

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
# The trial's net is chosen on each run from the released top, so that it
# follows the RTL. It is the output net of a register that the RTL names,
# cut in front of one combinational load within METAL_ECO_REACH_UM of a free
# buffer pair, with the load pin keeping the margins below in function mode
# at SS and FF on the flow's extraction.
METAL_ECO_REGISTERS = *
METAL_ECO_REACH_UM  = 20
METAL_ECO_SETUP_PS  = 300
METAL_ECO_HOLD_PS   = 30
metal_eco_trial_net = TRIAL_LIBS_SS='$(ECO_PATH_LIBS_SS)' TRIAL_LIBS_FF='$(ECO_PATH_LIBS_FF)' \
  TRIAL_DB=$(METAL_ECO)/start.odb TRIAL_SPEF=$(TOP_BUILD)/final.spef TRIAL_SDC=constraints/cre_top_func.sdc \
  TRIAL_REGISTERS='$(METAL_ECO_REGISTERS)' TRIAL_REACH_UM=$(METAL_ECO_REACH_UM) \
  TRIAL_SETUP_PS=$(METAL_ECO_SETUP_PS) TRIAL_HOLD_PS=$(METAL_ECO_HOLD_PS) \
  TRIAL_TEMPLATE=$(METAL_ECO_TRIAL) TRIAL_CHANGES=$(METAL_ECO_CHANGES) \
  $(PNR) scripts/eco_trial_net.tcl > $(METAL_ECO)/trial_net.log 2>&1

metal-eco-trial-stage:
	rm -rf $(METAL_ECO)
	mkdir -p $(METAL_ECO)
	cp $(TOP_BUILD)/final.odb $(METAL_ECO)/start.odb
	$(metal_eco_trial_net) || { tail -n 20 $(METAL_ECO)/trial_net.log; exit 1; }
	grep '^trial net: take\|^trial net: setup' $(METAL_ECO)/trial_net.log
	$(call metal_eco,flow/top/config.mk,$(METAL_ECO)/start.odb,$(METAL_ECO_CHANGES),$(METAL_ECO)) || \
	  { tail -n 20 $(METAL_ECO)/metal_eco.log; exit 1; }
	cat $(METAL_ECO)/metal_eco.rpt

# METAL_ECO_VARS can point sign-off at another build's release, for example
# -D top_views=DIR -D tile_views=DIR.
METAL_ECO_VARS ?=
metal-eco-trial: metal-eco-trial-stage
	signoff run $(METAL_ECO_CONFIG) $(METAL_ECO_VARS) --only $(METAL_ECO_CHECKS) -j $(THREADS) --out $(METAL_ECO)/signoff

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
	! signoff run $(METAL_ECO_CONFIG) $(METAL_ECO_VARS) -D eco_layout=$(METAL_ECO_FAULT)/final.def --only frozen \
	  --out $(METAL_ECO_FAULT)/signoff > $(METAL_ECO_FAULT)/signoff.log 2>&1
	grep -q 'fail base_layers: .*spare_$(METAL_ECO_CLUSTER)_buf1 (BUFx2_ASAP7_75t_R new at' $(METAL_ECO_FAULT)/signoff.log

# NEW PATHS
# Worst setup and hold slack through every net that a metal-only change made,
# and its slew, in each mode at SS and FF, on the parasitics of that change's
# sign-off run. It reads the run's folder and starts nothing. By default it
# reads the trial above.
ECO          = $(METAL_ECO)
ECO_TOP      ?= $(METAL_ECO)
ECO_SIGNOFF  ?= $(METAL_ECO)/signoff
ECO_PATH_LIBS_SS = $(ASAP7_SLOW_LIBS) $(SRAM_LIB) $(TILE)/cre_tile_ss.lib
ECO_PATH_LIBS_FF = $(ASAP7_FAST_LIBS) $(SRAM_LIB) $(TILE)/cre_tile_ff.lib
ECO_PATH_MODES = func shift capture bist

.PHONY: eco-paths eco-paths-fault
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
