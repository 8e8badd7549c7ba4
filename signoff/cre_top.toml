include = ["signoff/cre_top_common.toml"]
name = "cre_top"

# FULL-LOAD POWER
# Full load counts each SRAM at 3 mW. The drop check can only add a fixed
# figure to what the SRAM's typical view gives under the workload, so each
# SRAM gets 3 mW on top of its Liberty figure, which errs on the safe side.
# The shift, idle and other power runs include the common part alone.
[power]
macro_mw.fakeram7_64x256 = 3.0

# TARGETS
# The block's power at full load, each SRAM at its Liberty figure, is the
# check's figure less the 48 mW added above.
[[goal]]
figure = "full_load_power_mw"
value = "power_mw - 48.0"
max = 70.0
