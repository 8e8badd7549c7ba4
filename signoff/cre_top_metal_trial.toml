include = ["signoff/cre_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/cre_top.json"

# The metal-only ECO's layout, which make metal-eco-trial-fault replaces with
# a copy that has one spare cell moved.
[vars]
eco_layout = "build/metal_eco/final.def"
top_views = "build/cre_top"
tile_views = "build/cre_tile"

[files]
synth = "$top_views/synth.v"
def = "$eco_layout"

# FROZEN
# The release's layout is the start. The ECO may change wires and vias up to
# M7, where signal routing ends, and nothing of the cells, the fill, the block
# pins or the outline. The power grid's layers above M7 stay as they are.
[frozen]
start = "$top_views/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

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
lef = "$tile_views/cre_tile.lef"
gds = "$tile_views/final.gds"
lib = { slow = "$tile_views/cre_tile_ss.lib", typical = "$tile_views/cre_tile_tt.lib", fast = "$tile_views/cre_tile_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
