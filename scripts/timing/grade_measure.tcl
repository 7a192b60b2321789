proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set root [file normalize [setting MEASURE_ROOT [pwd]]]
set signoff [file normalize [setting MEASURE_SIGNOFF build/signoff/rpl_engine]]
set nldm [setting MEASURE_NLDM /opt/orfs/flow/platforms/asap7/lib/NLDM]
set corner [setting MEASURE_CORNER SS]
set sdc [setting MEASURE_SDC constraints/func.sdc]
set out [file normalize [setting MEASURE_OUT build/measure]]
set path_slack [setting MEASURE_PATH_SLACK 0]  ;# ps, paths below it are written out in full

# INPUTS
# The sequential libraries are sign-off's own copies, which differ from the kit's
# in the clock gate's when conditions.
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $signoff/liberty$nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend libs $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  lappend libs $nldm/$macro.lib
}
set odb $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
foreach path [concat $libs [list $odb $spef $root/$sdc]] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "Measure FAIL: missing or empty input $path"
    exit 1
  }
}
file mkdir $out

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# PARASITICS
# The port budgets are placed against the propagated tree, so the parasitics
# must be in before the constraints ask for arrivals.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# Read from the project root, in the order sign-off uses.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {uplevel #0 [list source $sdc]} message]} {
  puts "Measure FAIL: $sdc does not read: $message"
  puts $::errorInfo
  exit 1
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A set_load after an arrival was asked for reaches the nets only once the
# parasitics are read again.
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# SUMMARY
proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

set file [open $out/summary.tsv w]
puts $file "sdc\t$sdc"
puts $file "corner\t$corner"
puts $file "spef\t$spef"
puts $file "core_period_ps\t[ps [[sta::find_clock core_clk] period]]"
puts $file "setup_wns_ps\t[ps [sta::worst_slack_cmd max]]"
puts $file "setup_tns_ps\t[ps [sta::total_negative_slack_cmd max]]"
puts $file "hold_wns_ps\t[ps [sta::worst_slack_cmd min]]"
foreach clock {core_clk reg_clk} {
  set words [at_mean_arrival $clock]
  set reference [expr {[llength $words] == 4 ? [get_full_name [lindex $words end]] : "-"}]
  puts $file "reference_$clock\t$reference"
}
close $file

# SETUP ENDPOINTS
# Every path end that the timer keeps, one per endpoint and path group.
proc master_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_name [[$pin instance] cell]]
}

set file [open $out/ends.tsv w]
puts $file "slack_ps\tcheck\tendpoint\tend_master\tstartpoint\tstart_master\tlaunch_clock\tcapture_clock"
foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
  set start [get_property $end startpoint]
  set launch [get_property $end startpoint_clock]
  set capture [$end target_clk]
  puts $file [join [list [ps [$end slack]] [$end check_role] \
    [get_full_name [$end pin]] [master_of [$end pin]] \
    [get_full_name $start] [master_of $start] \
    [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]] \t]
}
close $file

# WORST PATHS
report_checks -path_delay max -slack_max $path_slack -group_path_count 100000 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 \
  > $out/paths.rpt

# NEXT STAGE
# Worst slack of the paths that leave each register or SRAM captured below the
# threshold, which bounds how far its clock could move later. The endpoints are
# collected first, because any later timing query frees the path ends of a search
# (a pin slack query inside this loop crashed the timer).
set captured {}
foreach end [find_timing_paths -path_delay max -slack_max $path_slack -group_path_count 100000] {
  set pin [$end pin]
  if {![$pin is_top_level_port] && ![string match ICG* [master_of $pin]]} {
    dict set captured [get_full_name $pin] $pin
  }
}
set file [open $out/next_stage.tsv w]
puts $file "endpoint\tnext_slack_ps"
dict for {name pin} $captured {
  set worst {}
  foreach next [find_timing_paths -path_delay max -from [$pin instance] -group_path_count 1] {
    lappend worst [expr {[$next slack] * 1e12}]
  }
  set next [expr {[llength $worst] ? [format %.4f [tcl::mathfunc::min {*}$worst]] : "-"}]
  puts $file "$name\t$next"
}
close $file

# CLOCK PINS
# Rise arrival of each register and SRAM clock pin, early and late, from the
# clock's edge at the port.
set file [open $out/clock_pins.tsv w]
puts $file "pin\tmaster\tclock\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  puts $file [join [list [get_full_name $pin] [master_of $pin] [join $clocks ,] \
    [ps [$early arrival]] [ps [$late arrival]]] \t]
}
close $file

puts "Measure done: $sdc at $corner, worst setup [ps [sta::worst_slack_cmd max]] ps, results in $out"
