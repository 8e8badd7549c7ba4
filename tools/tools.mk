PYTHON      ?= python3
THREADS     ?= 4

# PLACE AND ROUTE
# The flow's own scripts run on laypnr, which takes OpenROAD's commands.
OPENROAD_EXE ?= /usr/local/bin/laypnr
PNR          = $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit

# laypnr's repairs also buffer nets into and over hardened blocks against
# crosstalk (RSZ-9972, RSZ-9976), which none of our limits asks for and sign-off
# does not time. At the top that put 36,831 buffers into the design after global
# routing and left it overflowing, so a floorplan hook turns these cures off.
PNR_TOP_SETTINGS = PRE_FLOORPLAN_TCL=$(CURDIR)/tools/router_settings.tcl

# laypnr's hold repair also pads ends that already meet the hold margin. At the
# top that put about 3,300 delay cells on scan inputs and register paths with
# 20 ps or more of hold slack (two thirds of the top's hold cells at global
# routing), so the top's hold repairs take -hold_missed_only.
PNR_HOLD_ARGS = -hold_missed_only

# SYNTHESIS
SDC_HELPER_DIRS ?= /opt/signoff
# $(call synthesize,TOP,SOURCES,SDC,OUT,BLACKBOXES)
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIRS='$(SDC_HELPER_DIRS)' SYNTH_THREADS=$(THREADS) \
  gatesyn tools/synth.tcl > $(4)/synth.log 2>&1

# EQUIVALENCE
# $(call prove_equal,TOP,SOURCES,NETLIST,WORK,STAGES,BLACKBOXES,REMOVED,HELD,CLOCKS)
prove_equal = $(PYTHON) tools/equiv.py --top $(1) --sources $(2) --netlist $(3) \
  --work $(4) --stages $(5) --blackbox $(6) --remove-port $(7) --const $(8) \
  --clock $(9) --libs $(EQUIV_LIBS) --ignore-cells $(NO_FUNCTION_CELLS) \
  --wall $(EQUIV_WALL_S) --threads $(THREADS)
EQUIV_WALL_S ?= 1800

# SIMULATION
# $(call simulate,FILELIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)
