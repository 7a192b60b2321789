include = ["signoff/rpl_engine_1ghz.limits.toml", "signoff/block.toml"]

# MODES
# The 1 GHz grade. Both modes read the grade file, which sets the period and budgets and then
# reads the mode's constraints.
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1ghz.sdc"]

