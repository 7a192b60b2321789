set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set reports $::env(HANDOFF_REPORTS)
set failures {}

# INPUTS
foreach path [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "Timing FAIL: $mode $corner, missing or empty input $path"
    exit 1
  }
}

# LIBRARIES
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# NETLIST, PARASITICS AND CONSTRAINTS
# Any warning or error while these are read fails the run, because a net without parasitics or
# a constraint that matches nothing would leave the figures below optimistic.
sta::redirect_string_begin
set status [catch {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  lappend failures "read: $message"
}
foreach line [split $messages \n] {
  if {[regexp -nocase {^\s*(\[)?(warning|error)} $line]} {
    lappend failures "read: [string trim $line]"
  }
}

# WORST PATHS
# One line for each check with the slack in ps and the worst path's start and end.
if {!$status} {
  set file [open $reports/timing_${mode}_$corner.tsv w]
  puts $file "check\tslack\tstartpoint\tendpoint"
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      lappend failures "$check: no path was timed"
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $file [format "%s\t%.1f\t%s\t%s" $check $slack $start $finish]
    puts [format "Worst %s %s %s: %+.1f ps from %s to %s" $check $mode $corner $slack $start $finish]
    if {$slack < 0} {
      lappend failures [format "%s slack %+.1f ps" $check $slack]
    }
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
      > $reports/timing_${mode}_${corner}_$check.rpt
  }
  close $file
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "Timing FAIL: $mode $corner, [llength $failures] problems"
  exit 1
}
puts "Timing PASS: $mode $corner on [file tail $::env(HANDOFF_SPEF)]"
exit 0
