include = ["signoff/rpl_engine.limits.toml", "signoff/common.toml", "signoff/block.toml"]
design = "design.json"

# MODES
# The requirements' grade, core_clk at 850 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

