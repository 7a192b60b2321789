source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_GUIDED_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set start_cells [dict create]
set file [open $::env(ECO_CELL_RECORD)]
while {[gets $file line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $file
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# DETAILED ROUTE
set file [open $::env(ECO_LONG)]
set long_names [split [string trim [read $file]] "\n"]
close $file
if {[info exists ::env(ECO_ROUTING_HOOK)] && $::env(ECO_ROUTING_HOOK) ne ""} {
  source $::env(ECO_ROUTING_HOOK)
  eco_keep_layers $long_names $::env(ECO_LONG_LAYERS)
}
# HELD NETS
# Every net that the change does not touch is held while the router places the touched ones, so
# that its wires stay as they are, and let go again afterwards.
set file [open $::env(ECO_TOUCHED)]
set touched_names [split [string trim [read $file]] "\n"]
close $file
set touched [dict create]
foreach name $touched_names {
  dict set touched $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setSpecial
    lappend held_nets $net
  }
}
puts "ECO: [llength $held_nets] nets held"

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 978 "ECO: nets left unrouted"
}

foreach net $held_nets {
  $net clearSpecial
}

# CELLS UNCHANGED
set end_cells [cell_record]
set changed 0
dict for {name record} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $record} {
    puts "ECO: cell $name changed or removed"
    incr changed
  }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} {
    puts "ECO: cell $name added"
    incr changed
  }
}
if {$changed} {
  utl::error FLW 979 "ECO: $changed cells differ from the start layout"
}
puts "ECO: cells unchanged, [dict size $end_cells] in the layout"

# FINAL FILES
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
