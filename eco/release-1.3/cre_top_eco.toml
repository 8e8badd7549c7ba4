include = ["signoff/cre_top.limits.toml", "flow/top/power_sources.toml"]
# Release 1.3: ERROR write-1-to-clear and ID version 2, a metal-only ECO on
# the release 1.2 top. The design is the patched RTL that make writes into the
# build folder, and files.synth its synthesis.
design = "build/eco/src/cre_top.json"

# The scan clocks come from one tester at a fixed stagger.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# The tile's timing views, which an early run can take from a placed tile.
[vars]
tile_views = "build/cre_tile"
# The functional workload for power, which make ir-shift-top replaces with the shift test.
power_workload = "test=workload"
power_mode = "func"

[files]
synth = "build/eco/synth.v"
def = "build/cre_top_eco/final.def"
gds = "build/cre_top_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cre_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cre_top_bist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name = "cre_tile"
lef = "build/cre_tile/cre_tile.lef"
gds = "build/cre_tile/final.gds"
lib = { slow = "$tile_views/cre_tile_ss.lib", typical = "$tile_views/cre_tile_tt.lib", fast = "$tile_views/cre_tile_ff.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.start_request*"]
to = ["u_reg_bridge.u_start_sync.first_stage*"]
reason = "BIST start request, a register-domain level held until the core's busy comes back"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.reg_ready*"]
to = ["u_reset_ctrl.u_reg_ready_sync.first_stage*"]
reason = "the register domain's reset-done flag, which lets the core take the BIST start only while that domain is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.grant*", "u_mbist.done*", "u_reset_ctrl.core_ready*"]
to = ["u_reg_bridge.u_status_sync.first_stage*"]
reason = "BIST busy and done and the core's reset-done flag, core levels read by the register port"

[[crossing]]
scheme = "synchroniser"
from = ["row*u_level_input.range_error*", "row*u_level_input.header_error*", "u_context_loader.context_error*"]
to = ["u_reg_bridge.u_error_sync.first_stage*"]
reason = "sticky input error flags of the core, read by the register port"

# The spare flops that the ECO uses keep their spare names: spare_09_flop0
# is clear_request, spare_04_flop*, spare_09_flop1 and spare_12_flop* the
# clear mask, spare_06_flop0 and spare_06_flop1 the request's synchronizer,
# and spare_07_flop0 clear_seen.
[[crossing]]
scheme = "synchroniser"
from = ["spare_09_flop0"]
to = ["spare_06_flop0"]
reason = "ERROR clear request, a register-domain pulse one reg_clk cycle wide, whose rising edge the core takes once"

[[crossing]]
scheme = "qualified"
from = ["spare_04_flop*", "spare_09_flop1", "spare_12_flop*"]
to = ["row*u_level_input.range_error*", "row*u_level_input.header_error*", "u_context_loader.context_error*"]
reason = "ERROR clear mask, the write data of the acknowledged write, which stands still from a reg_clk cycle before the request to the next cycle and is used only in the core cycle after the synchronized request's edge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_mask*"]
to = ["u_reg_bridge.mask_held*"]
reason = "the failing mask is held still while done is high and is loaded once, on the first register cycle that sees the synchronized done"

# Nothing samples the scan outputs outside shift.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "the top's chains end on registers of both domains, and the scan outputs are strobed only in shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "only bit 0 of BIST_CTRL and bits 4:0 of ERROR are written, so the other write-data bits reach no register"

# PORT BUDGETS
# The specification's budgets in the test modes, and the ports that it leaves open,
# derived in the note "Dividend-CRE timing budgets".
[[timing.port]]
name = ["lvl0_valid", "lvl0_data*", "lvl0_info*", "lvl1_valid", "lvl1_data*", "lvl1_info*"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["ctx_valid", "ctx_data*", "ctx_info*", "rate_ready"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["lvl0_ready", "lvl1_ready", "ctx_ready", "rate_valid", "rate_data*"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["reg_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [8.0, 9.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# COVERAGE
[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "state is loaded only with the six named codes, from reset on, so no input reaches the other two"

# POWER
[power]
workload = "$power_workload"
mode = "$power_mode"

# TARGETS OF THE ECO
# A metal-only change adds, removes, moves and resizes no cell. The stage
# routes 117 nets again (its report, make eco-top), and no more may change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 117

# FROZEN
# Release 1.2's final layout is the start. The ECO changes wires and vias up
# to M7, where signal routing ends, and no cell, fill, block pin or outline.
# The power grid's layers above M7 stay as they are. The clock tree keeps its
# cells and places. Every spare flop was hung on a core_clk leaf, and the six
# that take register-domain state move to the reg_clk leaf beside them,
# which changes those two leaves' sinks and nothing else of the tree.
[frozen]
start = "build/cre_top/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_04_flop0", "spare_04_flop1", "spare_09_flop0", "spare_09_flop1", "spare_12_flop0", "spare_12_flop1"]
reason = "the six spare flops that hold the clear request and mask move from the core_clk leaves that the spares were hung on to the reg_clk leaves of the register port beside them; the tree's cells and places do not change"
