source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# UNCONSTRAINED ENDPOINTS
set report $::env(PNR_OUTPUT_DIR)/placed_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
set setup_lines [llength [lsearch -all -regexp [split [read [set file [open $report]]] "\n"] {\S}]]
close $file
puts "Check: check_setup reported $setup_lines lines (in $report)"

# CONSTRAINTS THAT MATCH NOTHING
# The flow's SDC files are read again with the object queries watched, because a query that
# finds nothing is only a warning and the written SDC drops it. This comes after check_setup,
# which must see the constraints that the flow ran with.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::watched_QUERY {*}$args]]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::watched_$query $query
}
foreach miss $unmatched {
  puts "Check: constraint matches nothing: $miss"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set macro_faults 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] || [$macro getPlacementStatus] ni {FIRM LOCKED}} {
    puts "Check: macro [$macro getName] outside the core or not fixed"
    incr macro_faults
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Check: macro [$macro getName] overlaps [$other getName]"
      incr macro_faults
    }
  }
  # signal pins on the M4 tracks
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set tracks [$grid getGridY]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $tracks $y] < 0} {
      puts "Check: macro [$macro getName] pin [[$iterm getMTerm] getName] off the M4 tracks"
      incr macro_faults
      break
    }
  }
}
set placement_faults [catch {check_placement -verbose} message]
puts "Check: [llength $macros] macros, $macro_faults macro faults, placement [expr {$placement_faults ? "illegal: $message" : "legal"}]"

# SUPPLIES
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supplies
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "Check: $loose_supplies supply pins on no net"

# SPARES AND PORT BUFFERS
source [file join [file dirname [info script]] spare_check.tcl]
check_spares placement
source [file join [file dirname [info script]] port_check.tcl]
check_port_buffers placement

if {[llength $unmatched] || $setup_lines || $macro_faults || $placement_faults || $loose_supplies} {
  utl::error FLW 950 "Placement checks failed"
}
