# WIRE VALUES FOR ESTIMATES
# laypnr estimates wires from the platform's extraction rules once they are named. With the
# layer values alone, its estimates after global routing put the clock latency 40 to 60 ps
# above the extracted one, so the tree and the hold repair were built against wrong delays.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
