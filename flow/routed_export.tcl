source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_DB) $::env(EXPORT_SDC)

# The DEF is written before anything is extracted, since extraction drops the router's patches.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
file mkdir $::env(EXPORT_DIR)
write_def $::env(EXPORT_DIR)/final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(EXPORT_DIR)/final.v
