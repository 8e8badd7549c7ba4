# IDLE POWER
# The power of an idle block (contexts loaded, no TU in flight) at 850 MHz,
# from sign-off's power check over one window of the top bench's BIST run.
# The window lies in the 100 idle cycles that the bench waits before its BIST
# run on an idle block. The tile bench keeps its tile busy to the end of every
# run, never idle for more than four cycles in a row, so the tile is measured
# where it stands in the top bench, in the same window, and the top counts
# every tile at that figure. Another root and its configurations measure
# another release the same way, for example release 1.3 with
# IDLE_ROOT=/path/to/checkout IDLE_TOP_CONFIG=signoff/cre_top_eco.toml.
IDLE_ROOT        ?= $(CURDIR)
IDLE_TILE_CONFIG ?= signoff/cre_tile.toml
IDLE_TOP_CONFIG  ?= signoff/cre_top_common.toml
IDLE_OUT         ?= $(IDLE_ROOT)/build/idle
IDLE_TEST         = test=bist

# The probes see the block idle from 2197.356 to 2329.068 ns of that run,
# which leaves about 11 cycles at each end of the window.
IDLE_WINDOW_NS    = 2210 2315

idle_power = $(PYTHON) scripts/idle_power.py --root $(IDLE_ROOT) --tile-config $(IDLE_TILE_CONFIG) \
  --top-config $(IDLE_TOP_CONFIG) --test $(IDLE_TEST) --cells $(ASAP7_DIR)/verilog/stdcell \
  --jobs $(THREADS) --out $(1) --window

.PHONY: idle-power idle-power-fault

idle-power:
	$(call idle_power,$(IDLE_OUT)) $(IDLE_WINDOW_NS)

# A window that opens in the malformed TUs before the idle cycles must fail,
# and so must the top's run once its activity has lvl0_valid toggling. The
# second case reads the runs of idle-power.
IDLE_FAULT = $(IDLE_OUT)/fault

idle-power-fault:
	rm -rf $(IDLE_FAULT)
	mkdir -p $(IDLE_FAULT)
	! $(call idle_power,$(IDLE_FAULT)) 2150 2300 --check-only > $(IDLE_FAULT)/window.log 2>&1
	grep -q '^MISS  the window 2150 to 2300 ns is not inside an idle stretch' $(IDLE_FAULT)/window.log
	mkdir -p $(IDLE_FAULT)/cre_top/activity
	cp $(IDLE_OUT)/cre_top/activity/run.log $(IDLE_OUT)/cre_top/activity/run.log.cmd $(IDLE_FAULT)/cre_top/activity/
	sed '/::so::activity(lvl0_valid)/s/{0 0}$$/{2e+07 0.01}/' $(IDLE_OUT)/cre_top/activity/activity.tcl \
	  > $(IDLE_FAULT)/cre_top/activity/activity.tcl
	! $(call idle_power,$(IDLE_OUT)) $(IDLE_WINDOW_NS) --check-run $(IDLE_FAULT)/cre_top top \
	  > $(IDLE_FAULT)/run.log 2>&1
	grep -q '^MISS  lvl0_valid toggles or stands high in the window' $(IDLE_FAULT)/run.log
