set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# LIBRARIES
# One corner a session: with both corners loaded, the fast model was given the slow
# clock-to-output, which hides hold misses at the top.
source $::env(PLATFORM_TCL)
foreach lib $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}

# LAYOUT AND CONSTRAINTS
# The SDC has no driving cells, because the model would count the clock port's driver into
# every arc.
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)

# PARASITICS
# The model is timed on the parasitics as written, so they are read back before it is made.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# TIMING MODEL
# The arcs carry the clock tree's insertion delay and no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
