include = ["signoff/rpl_engine_eco.limits.toml", "signoff/common.toml", "signoff/eco.toml"]
design = "eco/design.json"

# Releases 2.2 and 2.3, the metal-only changes of the 2.1 layout, at the requirements' grade, core_clk at
# 850 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
