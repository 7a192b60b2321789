include = ["signoff/rpl_engine_eco_1ghz.limits.toml", "signoff/common.toml", "signoff/eco.toml"]

# Releases 2.2 and 2.3 at the 1 GHz grade. The bench and the workload run with core_clk at 1.000 ns.
design = "eco/design_1ghz.json"

# MODES
# Both modes read the grade file, which sets the period and budgets and then reads the mode's
# constraints.
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1ghz.sdc"]
