source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXPORT_DB) $::env(ECO_START_SDC)

# The DEF is written before anything is extracted, since extraction drops the router's patches.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
file mkdir $::env(ECO_EXPORT_DIR)
write_def $::env(ECO_EXPORT_DIR)/final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_EXPORT_DIR)/final.v
