GATING       = build/gating
GATING_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
GATING_RUNS  = $(PYTHON) tests/gating/bench_runs.py --options tools/xprop_cells.f $(addprefix --cells ,$(GATING_CELLS))
TOP_MONITORS = --monitor tests/gating/sram_clock_monitor.sv --monitor tests/gating/tile_idle_monitor.sv

# $(call gating_top,OUT,EXTRA) and $(call gating_tile,OUT,EXTRA)
gating_top = $(GATING_RUNS) --design designs/cre_top.json $(TOP_MONITORS) --srams 16 --tiles 8 \
  --simulate '$(call simulate,$(1)/files.f,top_tb,1)' --out $(1) $(2)
gating_tile = $(GATING_RUNS) --design designs/cre_tile.json --monitor tests/gating/tile_idle_monitor.sv \
  --srams 0 --tiles 1 --simulate '$(call simulate,$(1)/files.f,tile_tb,1)' --out $(1) $(2)

# $(call gating_copy,NAME): a copy of rtl/ with the patch tests/gating/NAME.patch
gating_copy = rm -rf $(GATING)/$(1) && mkdir -p $(GATING)/$(1) && cp -r rtl $(GATING)/$(1)/ \
  && patch -s -p1 -d $(GATING)/$(1) < tests/gating/$(1).patch \
  && ! diff -rq rtl $(GATING)/$(1)/rtl > /dev/null

.PHONY: gating-activity gating-activity-fault gating-count gating-count-fault

# ACTIVITY ON THE BENCHES
# Every run of both benches, with the SRAM and tile monitors bound in.
gating-activity:
	@status=0; \
	$(call gating_top,$(GATING)/top) || status=1; \
	$(call gating_tile,$(GATING)/tile) || status=1; \
	if [ $$status = 0 ]; then echo "gating activity: PASS"; else echo "gating activity: FAIL"; exit 1; fi

# An SRAM gate open outside test mode and a tile gate open at every edge
# must each fail the workload runs with their own message.
gating-activity-fault:
	$(call gating_copy,sram_gate_open)
	! $(call gating_top,$(GATING)/sram_gate_open,--rtl-copy $(GATING)/sram_gate_open/rtl --run test=workload) \
	  > $(GATING)/sram_gate_open/runs.txt
	grep -q 'u_ram.clk rose with ce_in low at the edge' $(GATING)/sram_gate_open/runs.txt
	grep -q '^gating: top_tb test=workload: .*FAIL (.*SRAM clock rises without ce_in' $(GATING)/sram_gate_open/runs.txt
	$(call gating_copy,tile_gate_open)
	! $(call gating_tile,$(GATING)/tile_gate_open,--rtl-copy $(GATING)/tile_gate_open/rtl --run test=workload) \
	  > $(GATING)/tile_gate_open/runs.txt
	grep -q 'gated_clk rose at the edge at .* ns while idle' $(GATING)/tile_gate_open/runs.txt
	grep -q '^gating: tile_tb test=workload: .*FAIL (.*tile clock rises while idle' $(GATING)/tile_gate_open/runs.txt
	@echo "gating activity fault: both open gates caught"

# SRAM CLOCKS IN THE NETLIST'S ACTIVITY
# The power check's workload activity of the final netlist. Release 1.3's
# figures, cut to two SRAMs, must fail, and the same lines with each SRAM
# clocked only at its accesses, or never, must pass and fail.
GATING_ACTIVITY ?= build/signoff/cre_top/activity/activity.tcl
ACTIVITY_COUNT  = $(PYTHON) tests/gating/activity_count.py
UNGATED_CASE    = tests/cases/activity_ungated_sram.tcl

# Toggles a second of a clock that rises only with ce_in, 2 f D at a duty
# of 0.212801.
GATED_TOGGLES = 3.61908e+08

gating-count:
	$(ACTIVITY_COUNT) $(GATING_ACTIVITY) --srams 16

gating-count-fault:
	mkdir -p $(GATING)/count
	! $(ACTIVITY_COUNT) $(UNGATED_CASE) --srams 2 > $(GATING)/count/ungated.log
	grep -q 'tile\[0\].u_sram_a.u_ram: .*: FAIL, clocked at edges without ce_in$$' $(GATING)/count/ungated.log
	grep -q '^activity count: FAIL, 2 of 2 SRAMs$$' $(GATING)/count/ungated.log
	sed 's/u_ram\.clk)" {1\.70068e+09 0\.5}/u_ram.clk)" {$(GATED_TOGGLES) 0.1064}/' $(UNGATED_CASE) > $(GATING)/count/gated.tcl
	! cmp -s $(UNGATED_CASE) $(GATING)/count/gated.tcl
	$(ACTIVITY_COUNT) $(GATING)/count/gated.tcl --srams 2 > $(GATING)/count/gated.log
	sed 's/u_ram\.clk)" {1\.70068e+09 0\.5}/u_ram.clk)" {0 0}/' $(UNGATED_CASE) > $(GATING)/count/stopped.tcl
	! $(ACTIVITY_COUNT) $(GATING)/count/stopped.tcl --srams 2 > $(GATING)/count/stopped.log
	grep -q 'tile\[0\].u_sram_b.u_ram: .*: FAIL, stopped at edges with ce_in$$' $(GATING)/count/stopped.log
	! $(ACTIVITY_COUNT) $(UNGATED_CASE) --srams 16 > $(GATING)/count/short.log
	grep -q '^activity count: FAIL, 2 SRAMs found, 16 expected$$' $(GATING)/count/short.log
	@echo "gating count fault: release 1.3's SRAM clocks caught"

# GATE ENABLES AFTER RESET
# With the tile's count of held TUs left out of its reset, both four-state
# benches must name the tile gate, whose enable the count drives. The source
# lists and xprop_list come from tests/tests.mk.
XPROP_HELD = $(GATING)/xprop_held

.PHONY: xprop-gate-fault

xprop-gate-fault:
	rm -rf $(XPROP_HELD) && mkdir -p $(XPROP_HELD)/rtl
	cp $(XPROP_TOP_SOURCES) $(XPROP_HELD)/rtl/
	sed -i "0,/held <= '0;/s//held <= held;/" $(XPROP_HELD)/rtl/cre_tile.sv
	! cmp -s rtl/cre_tile.sv $(XPROP_HELD)/rtl/cre_tile.sv
	$(call xprop_list,$(XPROP_HELD)/tile.f,$(addprefix $(XPROP_HELD)/rtl/,$(notdir $(XPROP_TILE_SOURCES))),tests/xprop/xprop_tile_tb.sv)
	! $(call simulate,$(XPROP_HELD)/tile.f,xprop_tile_tb,1) > $(XPROP_HELD)/tile.log 2>&1
	grep -q '^xprop: ENA of xprop_tile_tb.u_tile.u_tile_gate.u_icg unknown' $(XPROP_HELD)/tile.log
	$(call xprop_list,$(XPROP_HELD)/top.f,$(addprefix $(XPROP_HELD)/rtl/,$(notdir $(XPROP_TOP_SOURCES))),tests/xprop/xprop_top_tb.sv)
	! $(call simulate,$(XPROP_HELD)/top.f,xprop_top_tb,1) > $(XPROP_HELD)/top.log 2>&1
	grep -q '^xprop: ENA of xprop_top_tb.u_top.tile\[0\].u_tile.u_tile_gate.u_icg unknown' $(XPROP_HELD)/top.log
	@echo "xprop gate fault: the tile gate's unknown enable caught in both benches"
