DFT            = build/dft
DFT_CELLS      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_SRAM_MODEL = rtl/macro/fakeram7_64x256.sv

# The newest netlist of each level is used. Chain order is fixed at
# stitching, and the description checks the netlist against it.
DFT_STAGES = final routed cts repaired placed
DFT_TILE_NETLIST ?= $(firstword $(wildcard $(DFT_STAGES:%=build/cre_tile/%.v)) build/cre_tile/placed.v)
DFT_TOP_NETLIST  ?= $(firstword $(wildcard $(DFT_STAGES:%=build/cre_top/%.v)) build/cre_top/placed.v)
DFT_TILE_CHAINS  ?= build/cre_tile/scan_chains.txt
DFT_TOP_CHAINS   ?= build/cre_top/scan_chains.txt

CHAIN_DESCRIPTION = $(PYTHON) scripts/chain_description.py
NETLIST_SETUP     = $(PYTHON) tests/scan/netlist_setup.py --cells $(DFT_CELLS)
FLUSH_SETUP       = $(NETLIST_SETUP) --options tools/scan_netlist.f
XPROP_SETUP       = $(NETLIST_SETUP) --options tools/xprop_cells.f

# A simulation passes only on exit 0 with its closing count in the log.
# $(call dft_run,FILELIST,TOP,LOG,EXTRA)
dft_run = $(call simulate,$(1),$(2),1) $(4) > $(3) 2>&1 && grep -q ' 0 failed$$' $(3) \
  || { tail -n 20 $(3); exit 1; }

.PHONY: chains-tile chains-top chains-fault scan-flush-tile scan-flush-top scan-flush-tile-fault \
  scan-flush-top-fault scan-capture-tile scan-capture-top scan-capture-tile-fault \
  scan-capture-gates-tile scan-capture-gates-top scan-capture-gates-tile-fault xprop-tile \
  xprop-top xprop-tile-fault xprop-top-fault xprop-tile-netlist xprop-top-netlist \
  xprop-tile-netlist-fault dft-checks

# CHAIN DESCRIPTIONS
# The netlists are made by the layout flow, which these targets never start.
# Each netlist comes with a DEF of the same stage, which gives the flops'
# places. It is read, not named, because its rule would start the flow.
$(DFT)/cre_tile/chains.txt: $(DFT_TILE_NETLIST) $(DFT_TILE_CHAINS) scripts/chain_description.py
	mkdir -p $(@D)
	$(CHAIN_DESCRIPTION) --top cre_tile --netlist $(DFT_TILE_NETLIST) --chains $(DFT_TILE_CHAINS) \
	  --def $(DFT_TILE_NETLIST:.v=.def) --cells $(DFT_CELLS) --output $@

$(DFT)/cre_top/chains.txt: $(DFT_TOP_NETLIST) $(DFT_TOP_CHAINS) $(DFT)/cre_tile/chains.txt \
  scripts/chain_description.py
	mkdir -p $(@D)
	$(CHAIN_DESCRIPTION) --top cre_top --netlist $(DFT_TOP_NETLIST) --chains $(DFT_TOP_CHAINS) \
	  --def $(DFT_TOP_NETLIST:.v=.def) --partition $(DFT)/cre_tile/chains.txt --cells $(DFT_CELLS) \
	  $(if $(DFT_TOP_USED),--used $(DFT_TOP_USED)) --output $@

chains-tile: $(DFT)/cre_tile/chains.txt
chains-top: $(DFT)/cre_top/chains.txt

# The lockup case must pass, and the crossing case must fail on its
# unlatched crossing, its loose flop and its chain that ends on a
# synchronizer, as must a limit of one flop and a layout without one of the
# flops. The lockup case with a spare flop on a scan clock and its other
# inputs tied must pass with the spare listed, and fail once the spare's
# clock is tied low and once a flop on a chain is named as a spare. A
# spare that a fix put to use must be on a chain: the chained one passes
# when it is listed as used, and the loose one fails.
SPARE_FLOP = TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_low));\n SDFHx1_ASAP7_75t_R spare_00_flop0 \
  (.CLK(scan_clk0), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low));

chains-fault:
	mkdir -p $(DFT)/fixtures
	$(CHAIN_DESCRIPTION) --top lockup --netlist tests/scan/lockup.v --chains tests/scan/lockup.chains \
	  --def tests/scan/lockup.def --cells $(DFT_CELLS) --output $(DFT)/fixtures/lockup.txt
	grep -q '^flop 1 2 fourth SDFHx1_ASAP7_75t_R scan_clk1 4.320 2.160$$' $(DFT)/fixtures/lockup.txt
	grep -v ' fourth ' tests/scan/lockup.def > $(DFT)/fixtures/unplaced.def
	! $(CHAIN_DESCRIPTION) --top lockup --netlist tests/scan/lockup.v --chains tests/scan/lockup.chains \
	  --def $(DFT)/fixtures/unplaced.def --cells $(DFT_CELLS) --output $(DFT)/fixtures/unplaced.txt \
	  > $(DFT)/fixtures/unplaced.log 2>&1
	grep -q 'not placed in .*, first fourth' $(DFT)/fixtures/unplaced.log
	! $(CHAIN_DESCRIPTION) --top crossing --netlist tests/scan/crossing.v --chains tests/scan/crossing.chains \
	  --cells $(DFT_CELLS) --output $(DFT)/fixtures/crossing.txt > $(DFT)/fixtures/crossing.log 2>&1
	grep -q 'without a lockup latch' $(DFT)/fixtures/crossing.log
	grep -q 'in no chain, first fourth' $(DFT)/fixtures/crossing.log
	grep -q 'ends on u_sync.first_stage' $(DFT)/fixtures/crossing.log
	! $(CHAIN_DESCRIPTION) --top lockup --netlist tests/scan/lockup.v --chains tests/scan/lockup.chains \
	  --cells $(DFT_CELLS) --limit 1 --output $(DFT)/fixtures/limit.txt > $(DFT)/fixtures/limit.log 2>&1
	grep -q 'over the limit of 1' $(DFT)/fixtures/limit.log
	sed 's/^endmodule$$/ $(SPARE_FLOP)\nendmodule/' tests/scan/lockup.v > $(DFT)/fixtures/spare.v
	$(CHAIN_DESCRIPTION) --top lockup --netlist $(DFT)/fixtures/spare.v --chains tests/scan/lockup.chains \
	  --cells $(DFT_CELLS) --output $(DFT)/fixtures/spare.txt
	grep -q '^flops 4 1 ' $(DFT)/fixtures/spare.txt
	grep -q '^spare spare_00_flop0 SDFHx1_ASAP7_75t_R  # unscanned spare' $(DFT)/fixtures/spare.txt
	sed 's/\.CLK(scan_clk0)/.CLK(spare_00_low)/' $(DFT)/fixtures/spare.v > $(DFT)/fixtures/spare_unclocked.v
	! $(CHAIN_DESCRIPTION) --top lockup --netlist $(DFT)/fixtures/spare_unclocked.v --chains tests/scan/lockup.chains \
	  --cells $(DFT_CELLS) --output $(DFT)/fixtures/spare_unclocked.txt > $(DFT)/fixtures/spare_unclocked.log 2>&1
	grep -q 'spare flop spare_00_flop0 is not left as a spare (CLK on no scan clock in test mode)' \
	  $(DFT)/fixtures/spare_unclocked.log
	sed 's/\bfourth\b/spare_00_flop1/' tests/scan/lockup.v > $(DFT)/fixtures/spare_on_chain.v
	sed 's/\bfourth\b/spare_00_flop1/' tests/scan/lockup.chains > $(DFT)/fixtures/spare_on_chain.chains
	! $(CHAIN_DESCRIPTION) --top lockup --netlist $(DFT)/fixtures/spare_on_chain.v \
	  --chains $(DFT)/fixtures/spare_on_chain.chains --cells $(DFT_CELLS) --output $(DFT)/fixtures/spare_on_chain.txt \
	  > $(DFT)/fixtures/spare_on_chain.log 2>&1
	grep -q 'spare flop spare_00_flop1 is on a chain' $(DFT)/fixtures/spare_on_chain.log
	echo spare_00_flop1 > $(DFT)/fixtures/spare_used.txt
	$(CHAIN_DESCRIPTION) --top lockup --netlist $(DFT)/fixtures/spare_on_chain.v \
	  --chains $(DFT)/fixtures/spare_on_chain.chains --cells $(DFT_CELLS) --used $(DFT)/fixtures/spare_used.txt \
	  --output $(DFT)/fixtures/spare_used.txt.description
	grep -q '^flops 4 0 ' $(DFT)/fixtures/spare_used.txt.description
	echo spare_00_flop0 > $(DFT)/fixtures/spare_unstitched.txt
	! $(CHAIN_DESCRIPTION) --top lockup --netlist $(DFT)/fixtures/spare.v --chains tests/scan/lockup.chains \
	  --cells $(DFT_CELLS) --used $(DFT)/fixtures/spare_unstitched.txt --output $(DFT)/fixtures/spare_unstitched.description \
	  > $(DFT)/fixtures/spare_unstitched.log 2>&1
	grep -q 'in no chain, first spare_00_flop0' $(DFT)/fixtures/spare_unstitched.log

# SCAN FLUSH
# The flush shifts the chains' flops. The spare flops stay on no chain, and
# their count is shown beside the flops shifted.
flop_counts = awk '$$1 == "flops" {print "flops: " $$2 " on the chains, " $$3 " spare flops on none"; found = 1} \
  END {exit !found}' $(1)

scan-flush-tile: $(DFT)/cre_tile/chains.txt
	$(FLUSH_SETUP) --description $< --harness tests/scan/cre_tile_harness.sv \
	  --netlist $(DFT_TILE_NETLIST) --out $(DFT)/cre_tile/flush
	$(call dft_run,$(DFT)/cre_tile/flush/files.f,scan_flush_tb,$(DFT)/cre_tile/flush/sim.log)
	$(call flop_counts,$<)

scan-flush-top: $(DFT)/cre_top/chains.txt
	$(FLUSH_SETUP) --description $< --harness tests/scan/cre_top_harness.sv \
	  --netlist $(DFT_TOP_NETLIST) --netlist $(DFT_TILE_NETLIST) --model $(DFT_SRAM_MODEL) \
	  --out $(DFT)/cre_top/flush
	$(call dft_run,$(DFT)/cre_top/flush/files.f,scan_flush_tb,$(DFT)/cre_top/flush/sim.log)
	$(call flop_counts,$<)

# With one chain's parity flipped, exactly that chain must fail.
scan-flush-tile-fault: $(DFT)/cre_tile/chains.txt
	$(FLUSH_SETUP) --description $< --harness tests/scan/cre_tile_harness.sv \
	  --netlist $(DFT_TILE_NETLIST) --flip-parity 3 --out $(DFT)/cre_tile/flush_fault
	! $(call simulate,$(DFT)/cre_tile/flush_fault/files.f,scan_flush_tb,1) > $(DFT)/cre_tile/flush_fault/sim.log 2>&1
	grep -q '^7 passed, 1 failed$$' $(DFT)/cre_tile/flush_fault/sim.log
	grep -q 'chain 3 (scan_out\[3\]' $(DFT)/cre_tile/flush_fault/sim.log

scan-flush-top-fault: $(DFT)/cre_top/chains.txt
	$(FLUSH_SETUP) --description $< --harness tests/scan/cre_top_harness.sv \
	  --netlist $(DFT_TOP_NETLIST) --netlist $(DFT_TILE_NETLIST) --model $(DFT_SRAM_MODEL) \
	  --flip-parity 40 --out $(DFT)/cre_top/flush_fault
	! $(call simulate,$(DFT)/cre_top/flush_fault/files.f,scan_flush_tb,1) > $(DFT)/cre_top/flush_fault/sim.log 2>&1
	grep -q '^71 passed, 1 failed$$' $(DFT)/cre_top/flush_fault/sim.log
	grep -q 'chain 40 (scan_out\[40\]' $(DFT)/cre_top/flush_fault/sim.log

# CAPTURE
# After the flush, one capture with the clocks in phase and the unload. No
# captured value may be unknown, although the tile's SRAM read data is.
scan-capture-tile: scan-flush-tile
	$(call dft_run,$(DFT)/cre_tile/flush/files.f,scan_flush_tb,$(DFT)/cre_tile/flush/capture.log,+capture)

scan-capture-top: scan-flush-top
	$(call dft_run,$(DFT)/cre_top/flush/files.f,scan_flush_tb,$(DFT)/cre_top/flush/capture.log,+capture)

# With an unknown tu_valid at the tile's port, unknowns must reach a chain.
scan-capture-tile-fault: $(DFT)/cre_tile/chains.txt
	mkdir -p $(DFT)/cre_tile/capture_fault
	sed "s/\.tu_valid      (1'b0)/.tu_valid      (1'bx)/" tests/scan/cre_tile_harness.sv \
	  > $(DFT)/cre_tile/capture_fault/harness.sv
	! cmp -s tests/scan/cre_tile_harness.sv $(DFT)/cre_tile/capture_fault/harness.sv
	$(FLUSH_SETUP) --description $< --harness $(DFT)/cre_tile/capture_fault/harness.sv \
	  --netlist $(DFT_TILE_NETLIST) --out $(DFT)/cre_tile/capture_fault
	! $(call simulate,$(DFT)/cre_tile/capture_fault/files.f,scan_flush_tb,1) +capture \
	  > $(DFT)/cre_tile/capture_fault/sim.log 2>&1
	grep -q '^scan capture: chain .* unloaded [1-9][0-9]* unknown' $(DFT)/cre_tile/capture_fault/sim.log

# CLOCK GATE CAPTURE
# For every gate in a plan, ENA is tied low in one netlist copy and high in
# another. The plan's registers are loaded so that the good netlist has every
# gate open for the stuck-at-0 copies and shut for the stuck-at-1 copies, and
# the bench checks each ENA before the capture edge. Every copy must unload
# some bit that differs from the good netlist's unload of the same load.
GATE_TABLE = $(PYTHON) tests/scan/gate_table.py
GATE_TILE_SETUP = --description $(DFT)/cre_tile/chains.txt --harness tests/scan/cre_tile_harness.sv \
  --netlist $(DFT_TILE_NETLIST)
GATE_TOP_SETUP = --description $(DFT)/cre_top/chains.txt --harness tests/scan/cre_top_harness.sv \
  --netlist $(DFT_TOP_NETLIST) --netlist $(DFT_TILE_NETLIST) --model $(DFT_SRAM_MODEL)

# $(call gate_runs,FOLDER,SETUP,PLAN,EXTRA)
gate_runs = rm -rf $(1) && gates=$$(grep -c '^gate ' $(3)) && runs='open shut' && \
  for gate in $$(seq 0 $$((gates - 1))); do runs="$$runs gate$${gate}_stuck0 gate$${gate}_stuck1"; done && \
  for run in $$runs; do \
    case $$run in open | *_stuck0) pattern=open ;; *) pattern=shut ;; esac; \
    case $$run in gate*) gate=$${run\#gate}; stuck="--stuck $${gate%%_*}" ;; *) stuck= ;; esac; \
    $(FLUSH_SETUP) $(2) --gates $(3) --pattern $$pattern $$stuck --out $(1)/$$run > /dev/null || exit 1; \
    $(call dft_run,$(1)/$$run/files.f,scan_flush_tb,$(1)/$$run/sim.log,+capture +unload=$(1)/$$run/unload.txt $(4)); \
  done

scan-capture-gates-tile: $(DFT)/cre_tile/chains.txt
	$(call gate_runs,$(DFT)/cre_tile/gates,$(GATE_TILE_SETUP),tests/scan/gates_tile.txt)
	$(GATE_TABLE) --plan tests/scan/gates_tile.txt --runs $(DFT)/cre_tile/gates

scan-capture-gates-top: $(DFT)/cre_top/chains.txt
	$(call gate_runs,$(DFT)/cre_top/gates,$(GATE_TOP_SETUP),tests/scan/gates_top.txt,+level_valid)
	$(GATE_TABLE) --plan tests/scan/gates_top.txt --runs $(DFT)/cre_top/gates

# A plan that loads the tile gate shut but expects it open must fail the
# bench, and a stuck-at run that unloads what the good netlist unloads must
# fail the table.
GATE_FAULT = $(DFT)/cre_tile/gates_fault

scan-capture-gates-tile-fault: $(DFT)/cre_tile/chains.txt
	rm -rf $(GATE_FAULT) && mkdir -p $(GATE_FAULT)/runs/open $(GATE_FAULT)/runs/gate0_stuck0
	sed -e '/^open /d' -e 's/^shut /open /' tests/scan/gates_tile.txt > $(GATE_FAULT)/plan.txt
	$(FLUSH_SETUP) $(GATE_TILE_SETUP) --gates $(GATE_FAULT)/plan.txt --pattern open --out $(GATE_FAULT)/wrong
	! $(call simulate,$(GATE_FAULT)/wrong/files.f,scan_flush_tb,1) +capture > $(GATE_FAULT)/wrong/sim.log 2>&1
	grep -q '^gate plan: ENA of u_tile_gate.u_icg is 0 before capture, planned 1$$' $(GATE_FAULT)/wrong/sim.log
	$(FLUSH_SETUP) $(GATE_TILE_SETUP) --gates tests/scan/gates_tile.txt --pattern open --out $(GATE_FAULT)/open
	$(call dft_run,$(GATE_FAULT)/open/files.f,scan_flush_tb,$(GATE_FAULT)/open/sim.log,+capture \
	  +unload=$(GATE_FAULT)/runs/open/unload.txt)
	cp $(GATE_FAULT)/runs/open/unload.txt $(GATE_FAULT)/runs/gate0_stuck0/
	! $(GATE_TABLE) --plan tests/scan/gates_tile.txt --runs $(GATE_FAULT)/runs > $(GATE_FAULT)/table.log 2>&1
	grep -q 'u_tile_gate.u_icg with ENA stuck at 0 unloads the same bits as the good netlist' $(GATE_FAULT)/table.log

# FOUR-STATE RESET
# The RTL instantiates the kit's clock gate and the clock select's cells,
# whose models come from the kit.
XPROP_CELLS = $(addprefix $(DFT_CELLS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v)
XPROP_TILE_SOURCES = $(shell $(PYTHON) scripts/design_files.py designs/cre_tile.json)
XPROP_TOP_SOURCES  = $(shell $(PYTHON) scripts/design_files.py designs/cre_top.json) $(DFT_SRAM_MODEL)

# $(call xprop_list,LIST,SOURCES,BENCH)
xprop_list = mkdir -p $(dir $(1)) && printf '%s\n' '-f $(abspath tools/xprop_cells.f)' $(XPROP_CELLS) \
  $(abspath $(2) $(3)) > $(1)

# Each bench runs with the shortest reset and with a long one.
xprop-tile:
	$(call xprop_list,$(DFT)/xprop_tile/files.f,$(XPROP_TILE_SOURCES),tests/xprop/xprop_tile_tb.sv)
	$(call dft_run,$(DFT)/xprop_tile/files.f,xprop_tile_tb,$(DFT)/xprop_tile/short.log,+reset=1)
	$(call dft_run,$(DFT)/xprop_tile/files.f,xprop_tile_tb,$(DFT)/xprop_tile/long.log,+reset=16)

xprop-top:
	$(call xprop_list,$(DFT)/xprop_top/files.f,$(XPROP_TOP_SOURCES),tests/xprop/xprop_top_tb.sv)
	$(call dft_run,$(DFT)/xprop_top/files.f,xprop_top_tb,$(DFT)/xprop_top/short.log,+core_reset=1 +reg_reset=1)
	$(call dft_run,$(DFT)/xprop_top/files.f,xprop_top_tb,$(DFT)/xprop_top/long.log,+core_reset=16 +reg_reset=4)

# A copy of the RTL with one output valid left out of its reset must fail
# on that output. The copy is checked to differ, so that an RTL edit cannot
# turn this into a run of the unchanged design.
xprop-tile-fault:
	rm -rf $(DFT)/xprop_tile_fault && mkdir -p $(DFT)/xprop_tile_fault/rtl
	cp $(XPROP_TILE_SOURCES) $(DFT)/xprop_tile_fault/rtl/
	sed -i "0,/res_valid <= 1'b0;/s//res_valid <= res_valid;/" $(DFT)/xprop_tile_fault/rtl/rate_accumulator.sv
	! cmp -s rtl/rate_accumulator.sv $(DFT)/xprop_tile_fault/rtl/rate_accumulator.sv
	$(call xprop_list,$(DFT)/xprop_tile_fault/files.f,$(addprefix $(DFT)/xprop_tile_fault/rtl/,$(notdir $(XPROP_TILE_SOURCES))),tests/xprop/xprop_tile_tb.sv)
	! $(call simulate,$(DFT)/xprop_tile_fault/files.f,xprop_tile_tb,1) > $(DFT)/xprop_tile_fault/sim.log 2>&1
	grep -q '^xprop: res_valid unknown' $(DFT)/xprop_tile_fault/sim.log

xprop-top-fault:
	rm -rf $(DFT)/xprop_top_fault && mkdir -p $(DFT)/xprop_top_fault/rtl
	cp $(XPROP_TOP_SOURCES) $(DFT)/xprop_top_fault/rtl/
	sed -i "s/output_valid <= 1'b0;/output_valid <= output_valid;/" $(DFT)/xprop_top_fault/rtl/rate_output.sv
	! cmp -s rtl/rate_output.sv $(DFT)/xprop_top_fault/rtl/rate_output.sv
	$(call xprop_list,$(DFT)/xprop_top_fault/files.f,$(addprefix $(DFT)/xprop_top_fault/rtl/,$(notdir $(XPROP_TOP_SOURCES))),tests/xprop/xprop_top_tb.sv)
	! $(call simulate,$(DFT)/xprop_top_fault/files.f,xprop_top_tb,1) > $(DFT)/xprop_top_fault/sim.log 2>&1
	grep -q '^xprop: rate_valid unknown' $(DFT)/xprop_top_fault/sim.log

# The same benches on the netlists, which start unknown in every flop.
xprop-tile-netlist:
	$(XPROP_SETUP) --netlist $(DFT_TILE_NETLIST) --bench tests/xprop/xprop_tile_tb.sv --out $(DFT)/xprop_tile_netlist
	$(call dft_run,$(DFT)/xprop_tile_netlist/files.f,xprop_tile_tb,$(DFT)/xprop_tile_netlist/short.log,+reset=1)
	$(call dft_run,$(DFT)/xprop_tile_netlist/files.f,xprop_tile_tb,$(DFT)/xprop_tile_netlist/long.log,+reset=16)

xprop-top-netlist:
	$(XPROP_SETUP) --netlist $(DFT_TOP_NETLIST) --netlist $(DFT_TILE_NETLIST) --model $(DFT_SRAM_MODEL) \
	  --bench tests/xprop/xprop_top_tb.sv --out $(DFT)/xprop_top_netlist
	$(call dft_run,$(DFT)/xprop_top_netlist/files.f,xprop_top_tb,$(DFT)/xprop_top_netlist/short.log,+core_reset=1 +reg_reset=1)
	$(call dft_run,$(DFT)/xprop_top_netlist/files.f,xprop_top_tb,$(DFT)/xprop_top_netlist/long.log,+core_reset=16 +reg_reset=4)

# With the tile's reset input tied off inside the netlist, every output
# must stay unknown.
xprop-tile-netlist-fault:
	mkdir -p $(DFT)/xprop_tile_netlist_fault
	sed "s/(rst_n)/(1'b1)/" $(DFT_TILE_NETLIST) > $(DFT)/xprop_tile_netlist_fault/cre_tile.v
	! cmp -s $(DFT_TILE_NETLIST) $(DFT)/xprop_tile_netlist_fault/cre_tile.v
	$(XPROP_SETUP) --netlist $(DFT)/xprop_tile_netlist_fault/cre_tile.v --bench tests/xprop/xprop_tile_tb.sv \
	  --out $(DFT)/xprop_tile_netlist_fault
	! $(call simulate,$(DFT)/xprop_tile_netlist_fault/files.f,xprop_tile_tb,1) > $(DFT)/xprop_tile_netlist_fault/sim.log 2>&1
	grep -q '^0 passed, 7 failed$$' $(DFT)/xprop_tile_netlist_fault/sim.log

# BIST ON THE NETLISTS
# The top's netlist, with the tiles' netlists and the SRAM model, runs BIST
# through the register port. On good SRAMs the status must show a clean run.
# With one cell of tile 5's buffer B stuck at 0 the run must fail, and the
# status must name exactly that SRAM.
BIST_NETLIST = build/bench-bist
BIST_SETUP = $(FLUSH_SETUP) --netlist $(DFT_TOP_NETLIST) --netlist $(DFT_TILE_NETLIST) \
  --model $(DFT_SRAM_MODEL) --bench tests/bist/bist_netlist_tb.sv
BIST_FAULT = '+sram_fault=*tile[5]*sram_b*' +sram_fault_word=17 +sram_fault_bit=100

.PHONY: bist-netlist bist-netlist-fault

bist-netlist:
	$(BIST_SETUP) --out $(BIST_NETLIST)/good
	$(call dft_run,$(BIST_NETLIST)/good/files.f,bist_netlist_tb,$(BIST_NETLIST)/good/sim.log)
	grep -q 'failing SRAMs: none$$' $(BIST_NETLIST)/good/sim.log

bist-netlist-fault:
	$(BIST_SETUP) --out $(BIST_NETLIST)/fault
	! $(call simulate,$(BIST_NETLIST)/fault/files.f,bist_netlist_tb,1) $(BIST_FAULT) \
	  > $(BIST_NETLIST)/fault/sim.log 2>&1
	grep -q 'u_sram_b.u_ram: word 17 bit 100 stuck at 0$$' $(BIST_NETLIST)/fault/sim.log
	grep -q '^bist netlist: status 0800[0-9a-f]*, failing SRAMs: tile 5 buffer B$$' $(BIST_NETLIST)/fault/sim.log
	grep -q '^[0-9]* passed, 1 failed$$' $(BIST_NETLIST)/fault/sim.log

# BIST STATUS ACROSS RESETS
# The top's RTL with one cell of tile 0's buffer A stuck, so every run ends
# with the failing mask 0x0001. A core reset in the 28 cycles after a run has
# ended, and a register reset swept across the grant of the next start, must
# leave BIST_STATUS showing done with that mask or the cleared result, never
# done with another mask and never a lost done. The same bench on a copy of
# the RTL with the mend reversed must fail on both.
BIST_STATUS = build/bench-bist-status
BIST_STATUS_FAULT = '+sram_fault=*tile[0]*sram_a*' +sram_fault_word=5 +sram_fault_bit=7 +failing=0001
BIST_STATUS_COPY = $(BIST_STATUS)/unmended/rtl

.PHONY: bist-status bist-status-fault

bist-status:
	$(call xprop_list,$(BIST_STATUS)/rtl/files.f,$(XPROP_TOP_SOURCES),tests/bist/bist_status_tb.sv)
	$(call dft_run,$(BIST_STATUS)/rtl/files.f,bist_status_tb,$(BIST_STATUS)/rtl/core_reset.log,$(BIST_STATUS_FAULT) +test=core_reset)
	$(call dft_run,$(BIST_STATUS)/rtl/files.f,bist_status_tb,$(BIST_STATUS)/rtl/reg_reset.log,$(BIST_STATUS_FAULT) +test=reg_reset)

bist-status-fault:
	rm -rf $(BIST_STATUS)/unmended && mkdir -p $(BIST_STATUS_COPY)
	cp $(XPROP_TOP_SOURCES) $(BIST_STATUS_COPY)/
	patch --no-backup-if-mismatch -p2 -d $(BIST_STATUS_COPY) < tests/cases/bist_status_unmended.patch
	! cmp -s rtl/mbist.sv $(BIST_STATUS_COPY)/mbist.sv
	$(call xprop_list,$(BIST_STATUS)/unmended/files.f,$(addprefix $(BIST_STATUS_COPY)/,$(notdir $(XPROP_TOP_SOURCES))),tests/bist/bist_status_tb.sv)
	! $(call simulate,$(BIST_STATUS)/unmended/files.f,bist_status_tb,1) $(BIST_STATUS_FAULT) +test=core_reset \
	  > $(BIST_STATUS)/unmended/core_reset.log 2>&1
	grep -q 'reads show done with another result' $(BIST_STATUS)/unmended/core_reset.log
	! $(call simulate,$(BIST_STATUS)/unmended/files.f,bist_status_tb,1) $(BIST_STATUS_FAULT) +test=reg_reset \
	  > $(BIST_STATUS)/unmended/reg_reset.log 2>&1
	grep -q 'status 00000010, no run followed$$' $(BIST_STATUS)/unmended/reg_reset.log

dft-checks: chains-tile chains-top chains-fault scan-flush-tile scan-flush-top scan-flush-tile-fault \
  scan-flush-top-fault scan-capture-tile scan-capture-top scan-capture-tile-fault \
  scan-capture-gates-tile scan-capture-gates-top scan-capture-gates-tile-fault xprop-tile \
  xprop-top xprop-tile-fault xprop-top-fault xprop-tile-netlist xprop-top-netlist \
  xprop-tile-netlist-fault bist-netlist bist-netlist-fault bist-status bist-status-fault reset-order \
  reset-order-netlist reset-order-netlist-fault

# RESET RELEASE ORDER
# The four-state top bench with both resets low from power-up, released core
# first and then register first, on the RTL and on a netlist of the top that
# starts unknown in every flop. No control output and no BIST status may be
# unknown, no BIST run may start, and every access presented during a reset
# must complete after it.
RESET_ORDER_NETLIST ?= build/cre_top/final.v
RESET_ORDER = $(DFT)/reset_order
CORE_FIRST = +core_reset=8 +reg_reset=4
REGISTER_FIRST = +core_reset=60 +reg_reset=1

.PHONY: reset-order reset-order-netlist reset-order-netlist-fault

reset-order:
	$(call xprop_list,$(RESET_ORDER)/rtl/files.f,$(XPROP_TOP_SOURCES),tests/xprop/xprop_top_tb.sv)
	$(call dft_run,$(RESET_ORDER)/rtl/files.f,xprop_top_tb,$(RESET_ORDER)/rtl/core_first.log,$(CORE_FIRST))
	$(call dft_run,$(RESET_ORDER)/rtl/files.f,xprop_top_tb,$(RESET_ORDER)/rtl/register_first.log,$(REGISTER_FIRST))

reset-order-netlist:
	$(XPROP_SETUP) --netlist $(RESET_ORDER_NETLIST) --netlist $(DFT_TILE_NETLIST) --model $(DFT_SRAM_MODEL) \
	  --bench tests/xprop/xprop_top_tb.sv --out $(RESET_ORDER)/netlist
	$(call dft_run,$(RESET_ORDER)/netlist/files.f,xprop_top_tb,$(RESET_ORDER)/netlist/core_first.log,$(CORE_FIRST))
	$(call dft_run,$(RESET_ORDER)/netlist/files.f,xprop_top_tb,$(RESET_ORDER)/netlist/register_first.log,$(REGISTER_FIRST))

# The register clock starts only after the core has left reset, against the
# power-up rule, so the core samples the start request before the register
# domain has been reset. The BIST status must read unknown.
reset-order-netlist-fault:
	$(XPROP_SETUP) --netlist $(RESET_ORDER_NETLIST) --netlist $(DFT_TILE_NETLIST) --model $(DFT_SRAM_MODEL) \
	  --bench tests/xprop/xprop_top_tb.sv --out $(RESET_ORDER)/netlist_fault
	! $(call simulate,$(RESET_ORDER)/netlist_fault/files.f,xprop_top_tb,1) +core_reset=1 +reg_reset=2 +reg_start=30 \
	  > $(RESET_ORDER)/netlist_fault/sim.log 2>&1
	grep -q '^xprop: BIST_STATUS unknown in [1-9]' $(RESET_ORDER)/netlist_fault/sim.log
