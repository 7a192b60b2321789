# SPARE COUNT
# Every spare of the plan must still stand where it was placed, as the cell it was placed as,
# and no other cell may carry a spare's name.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set plan [open $::env(SPARE_PLAN)]
  gets $plan
  set planned 0
  set missing {}
  set moved {}
  set resized {}
  array set names {}
  while {[gets $plan line] >= 0} {
    lassign [split $line "\t"] name master x y
    incr planned
    set names($name) 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized "$name ([[$inst getMaster] getName])"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne "FIRM"} {
      lappend moved $name
    }
  }
  close $plan
  set extra {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![info exists names([$inst getName])]} {
      lappend extra [$inst getName]
    }
  }
  puts [format "Spares: %s, %d planned, %d missing, %d moved, %d resized, %d not planned %s" $stage $planned \
    [llength $missing] [llength $moved] [llength $resized] [llength $extra] \
    [lrange [concat $missing $moved $resized $extra] 0 4]]
  if {$planned == 0 || [llength $missing] || [llength $moved] || [llength $resized] || [llength $extra]} {
    utl::error FLW 971 "$stage: spare cells missing, moved or resized"
  }
}

# SPARE SCAN INPUTS
# Every spare flop's scan input must meet hold at every corner of the flow.
proc check_spare_hold {stage} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
    puts [format "Spares: %s, %s hold at %d of %d spare scan inputs, worst %.1f ps" $stage $corner [llength $slacks] \
      [llength $pins] [lindex $slacks 0]]
    if {[llength $pins] == 0 || [llength $slacks] != [llength $pins] || [lindex $slacks 0] < 0} {
      utl::error FLW 972 "$stage: spare scan inputs untimed or short of hold at $corner"
    }
  }
}
