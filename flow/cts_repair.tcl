# PORT BUDGETS
# The SDC is read again now that the tree stands, so that port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  source $sdc
}
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup first with the usual cells, then hold, which may also use the delay cells that the rest
# of the flow leaves out, then setup again for what the hold cells cost.
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
