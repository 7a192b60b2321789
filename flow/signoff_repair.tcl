source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSURE_START_DB) $::env(CLOSURE_START_SDC)
set block [ord::get_db_block]

# TIMING VIEWS
# The worst ends overall and the lane inputs, whose hold is the tightest at the fast corner.
proc timing_summary {label} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
    set hold [get_property [lindex $paths 0] slack]
    set paths [find_timing_paths -path_delay min -corner $corner -from [get_ports lr*_data*] -group_path_count 1 \
      -sort_by_slack]
    set lanes [get_property [lindex $paths 0] slack]
    set lane_end [get_full_name [get_property [lindex $paths 0] endpoint]]
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack]
    set setup [get_property [lindex $paths 0] slack]
    set under [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(CLOSURE_HOLD_MARGIN)]]
    puts [format "Closure timing: %-38s %-5s setup %6.1f ps, hold %5.1f ps (%d ends under %s ps), lane inputs %5.1f ps at %s" \
      $label $corner $setup $hold $under $::env(CLOSURE_HOLD_MARGIN) $lanes $lane_end]
  }
}

proc read_constraints {} {
  set ::clock_tree_built 1
  foreach sdc $::env(FLOW_SDC_FILES) {
    source $sdc
  }
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] spef_check.tcl]

proc read_signoff_parasitics {} {
  foreach corner $::env(CORNERS) signoff_corner $::env(CLOSURE_SIGNOFF_CORNERS) {
    set spef $::env(CLOSURE_SPEF_DIR)/$signoff_corner.spef
    check_spef_nets $spef $signoff_corner
    read_spef -corner $corner $spef
  }
}

# The router's extraction with the budgets placed as the flow places them, then sign-off's
# parasitics with the same budgets, and last the budgets placed again on sign-off's parasitics,
# which is what sign-off does. The steps split the gap between the flow's view and sign-off's.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_constraints
timing_summary "router extraction"
read_signoff_parasitics
timing_summary "sign-off parasitics, flow budgets"
read_constraints
timing_summary "sign-off parasitics and budgets"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -from [get_ports lr*_data*] -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/6_closure_lane_hold_$corner.rpt
}

# REPAIR
# Setup and hold are repaired on sign-off's parasitics. Only new buffers are placed: fill is
# taken out and every other cell of the routed layout is locked while the detailed placement
# legalises them.
remove_fillers
set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts $inst
  }
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental
repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
  -skip_buffer_removal -sequence buffer
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN) -hold_missed_only -skip_pin_swap -skip_gate_cloning \
  -skip_cell_moves
set_dont_use $::env(HOLD_DELAY_CELLS)
foreach inst $old_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $old_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
puts "Closure repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

detailed_route -output_drc $::env(REPORTS_DIR)/6_closure_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 966 "Closure: nets left unrouted after the repair"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_constraints
timing_summary "after repair, router extraction"
source [file join [file dirname [info script]] port_check.tcl]
check_port_buffers "Closure"
source [file join [file dirname [info script]] spare_check.tcl]
check_spares "last repair"
check_spare_hold "last repair"

# VERDICT
# Sign-off judges the result on its own extraction. On the router's, setup and hold must still
# meet, so that a repair that went wrong stops here.
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]
    if {$worst < 0} {
      utl::error FLW 969 "Closure: $corner $side slack $worst ps after the repair"
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/$::env(CLOSURE_OUTPUT)
file copy -force $::env(RESULTS_DIR)/$::env(CLOSURE_START_SDC) $::env(RESULTS_DIR)/[file rootname $::env(CLOSURE_OUTPUT)].sdc
