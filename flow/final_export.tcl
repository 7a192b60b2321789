source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FINAL_START_DB) $::env(FINAL_START_SDC)

# SUPPLIES
# Fill cells and every cell added since the floorplan join the supply nets.
global_connect
source [file join [file dirname [info script]] spare_check.tcl]
check_spares final

# FINAL FILES
# The DEF is written before anything is extracted, since extraction drops the router's patches.
# The GDS is streamed from the DEF in this folder, where the technology file finds its LEFs.
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
