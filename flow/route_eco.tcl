source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# HOLD ECO ON THE ROUTED LAYOUT
# The repair after global routing aims HOLD_SLACK_MARGIN ahead on estimated wires, but the
# routed clock nets move some branches by 5 ps or more, so a few ends between clock gate
# branches come out under the aim. They are padded here on extracted wires, the new cells are
# legalised, and only the nets that changed are routed again.
proc hold_summary {label} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set under [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]]
    puts [format "Route ECO: %s, %s hold worst slack %.1f ps, %d ends under %s ps" $label $corner $worst \
      $under $::env(ECO_HOLD_MARGIN)]
  }
  set paths [find_timing_paths -path_delay max -corner [lindex $::env(CORNERS) 0] -group_path_count 1 -sort_by_slack]
  puts [format "Route ECO: %s, %s setup worst slack %.1f ps" $label [lindex $::env(CORNERS) 0] \
    [get_property [lindex $paths 0] slack]]
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# PORT BUDGETS
# The constraints are read again on the routed layout, so that the port delays count from the
# register clock pin nearest the mean arrival as routed, as sign-off picks it. The pin chosen
# at the tree stage came 7 ps apart at FF on r09, which left pd_data hold at +7.8 ps.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  source $sdc
}
set_propagated_clock [all_clocks]
hold_summary before
set cells_before [llength [[ord::get_db_block] getInsts]]

global_route -start_incremental
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_pin_swap -skip_gate_cloning \
  -skip_cell_moves
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "Route ECO: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 950 "The ECO left nets unrouted"
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
hold_summary after
source [file join [file dirname [info script]] port_check.tcl]
check_port_buffers "Route ECO"
source [file join [file dirname [info script]] spare_check.tcl]
check_spares "route ECO"
check_spare_hold "route ECO"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
