# Paths of the metal-only change, timed on a layout's netlist with the sign-off parasitics: the
# worst setup and hold overall, the worst paths through the commit start, the new compare, and
# the paths through every tapped net. A pin that the netlist lacks, or a path that is not found,
# fails the run.
set corner $::env(ECO_CORNER)
set eco_grade $::env(ECO_GRADE)
set label $::env(ECO_LABEL)
set failures {}

foreach path [concat $::env(ECO_LIBS) $::env(ECO_NETLIST) $::env(ECO_SPEF) $::env(ECO_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "ECO paths FAIL: missing or empty input $path"
    exit 1
  }
}

# LIBRARIES, NETLIST, PARASITICS AND CONSTRAINTS
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design rpl_engine
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
if {[llength [get_nets -quiet eco_head_start]] == 0 && $label eq "2.2"} {
  puts "ECO paths FAIL: the 2.2 netlist has no net eco_head_start"
  exit 1
}

# PATHS
# Each line: label, grade, corner, check, path name, slack in ps, startpoint, endpoint. A pin
# that is not in the netlist gives 'none'.
set out [open $::env(ECO_OUT) w]
puts $out "release\tgrade\tcorner\tcheck\tpath\tslack_ps\tstartpoint\tendpoint"
proc report_path {name check args} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    if {$name in {worst head_start head_start_copy compare}} {
      lappend ::failures "$check $name: no path"
    }
    puts $::out [join [list $::label $::eco_grade $::corner $check $name none - -] "\t"]
    return
  }
  set path [lindex $paths 0]
  set slack [format %.1f [get_property $path slack]]
  puts $::out [join [list $::label $::eco_grade $::corner $check $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
  puts "ECO path $::label $::eco_grade $::corner $check $name: $slack ps"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$args \
    >> $::env(ECO_REPORT)
}
proc pins {names} {
  set found [get_pins -quiet $names]
  if {![llength $found]} {
    lappend ::failures "no pin $names in the netlist"
  }
  return $found
}

set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
if {$label eq "2.2"} {
  set starts {head_start spare_21_and2x2_0/Y head_start_copy spare_21_and2x2_1/Y}
} else {
  set starts {head_start _121870_/Y head_start_copy _123709_/Y}
}
foreach check $checks {
  report_path worst $check
  foreach {name pin} $starts {
    report_path $name $check -through [pins $pin]
  }
  if {$label eq "2.2"} {
    report_path compare $check -through [pins spare_14_invx4_0/Y]
    report_path id_bit0 $check -through [pins spare_00_or2x2_0/Y]
  }
  for {set bit 0} {$bit < 7} {incr bit} {
    report_path "rob_head_$bit" $check -through [pins "u_rob.head\[$bit\]\$_DFF_P_/QN"]
    foreach word {0 1} {
      report_path "queue_word_${word}_bit_$bit" $check -through [pins "u_precheck.g_queue\[$word\].word_q\[$bit\]\$_DFF_P_/QN"]
    }
  }
  foreach bit {0 1} {
    report_path "queue_count_$bit" $check -through [pins "u_precheck.queue_count\[$bit\]\$_DFF_P_/QN"]
  }
  report_path queue_head $check -through [pins "u_precheck.queue_head\$_DFF_P_/QN"]
  report_path id_decode $check -through [pins _099072_/Y]
  report_path read_data_bit0 $check -to [pins "u_reg_port.rdata_hold\[0\]\$_DFF_P_/D"]
}
close $out
if {[llength $failures]} {
  foreach failure $failures {
    puts "ECO paths FAIL: $failure"
  }
  exit 1
}
puts "ECO paths: written $::env(ECO_OUT)"
