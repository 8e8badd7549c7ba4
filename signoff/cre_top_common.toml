include = ["signoff/cre_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/cre_top.json"

# The scan clocks come from one tester at a fixed stagger.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# The tile's timing views, which an early run can take from a placed tile.
[vars]
tile_views = "build/cre_tile"
# The functional workload for power, which make ir-shift-top replaces with the shift test.
power_workload = "test=workload"
power_mode = "func"

[files]
synth = "build/cre_top/synth.v"
def = "build/cre_top/final.def"
gds = "build/cre_top/final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.clear_request*"]
to = ["u_reg_bridge.u_clear_sync.first_stage*"]
reason = "ERROR clear request, a register-domain pulse one reg_clk cycle wide, whose rising edge the core takes once"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.clear_mask*"]
to = ["row*u_level_input.range_error*", "row*u_level_input.header_error*", "u_context_loader.context_error*"]
reason = "ERROR clear mask, the write data of the acknowledged write, which stands still from a reg_clk cycle before the request to the next cycle and is used only in the core cycle after the synchronized request's edge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_mask*"]
to = ["u_reg_bridge.mask_held*"]
reason = "the core changes the failing mask only while its done is low (one cycle after a grant and at the end of each half of a run), and a core reset leaves it as it is. It is loaded once, at the first register edge that sees the synchronized done, which comes at least one reg_clk cycle after done rose and before a later start can be written"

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
reason = "only bits 4:0 are written (BIST_CTRL bit 0 and the ERROR flags), so the other write-data bits reach no register"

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

# ECO ROUNDS
# The start is the routed layout before the first round, as DEF, because the
# check reads it with OpenROAD, which can't read the router's database. The
# rounds add buffers and delay cells and may resize cells for setup, so the
# netlist and the base layers change, while the logic, the clock tree, the
# ports, the pins and the outline stay. Placement is left out, because a cell
# resized for setup may move up to 10 um (ECO_MAX_MOVE), and cells_moved
# counts such moves. The fill cells that the rounds and the fill stage place
# anew carry no signal pin, so only the base layers would see them and no
# exception is needed.
[frozen]
start = "build/cre_top/routed.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
