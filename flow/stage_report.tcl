source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set out $::env(PNR_OUTPUT_DIR)
set design [dict get {cts {4_cts.odb 4_cts.sdc} global_route {5_1_grt.odb 5_1_grt.sdc} routed {5_route.odb 5_route.sdc}} $stage]
load_design {*}$design
set_propagated_clock [all_clocks]

# STAGE DATABASE
# Written before the routed layout is extracted, which drops the router's patches.
write_db $out/$stage.odb

# PARASITICS
switch $stage {
  cts {estimate_parasitics -placement}
  global_route {estimate_parasitics -global_routing}
  routed {extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)}
}

# CELLS AND AREA
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_check.tcl]
check_spares $stage
set core [$block getCoreArea]
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set clock_cells 0
set hold_cells 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}
puts [format "Stage %s: %d cells, %d clock tree cells, %d hold cells, cell area %.1f um2, utilisation %.1f%%, SLVT %.1f%%" \
  $stage $cells $clock_cells $hold_cells [expr {$cell_area / $dbu2}] \
  [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}] [expr {100.0 * $slvt / $cells}]]
puts [format "Stage %s: without the spares %d cells, cell area %.1f um2, utilisation %.1f%%, SLVT %.1f%%;\
  spares %d cells (%.1f%%), %.1f um2 (%.1f%% of cell area)" $stage [expr {$cells - $spares}] \
  [expr {($cell_area - $spare_area) / $dbu2}] \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ([$core dx] * double([$core dy]))}] \
  [expr {100.0 * $slvt / ($cells - $spares)}] $spares [expr {100.0 * $spares / $cells}] [expr {$spare_area / $dbu2}] \
  [expr {100.0 * $spare_area / $cell_area}]]

# SLACK BY CORNER
set report $out/${stage}_timing.rpt
set file [open $report w]
close $file
foreach corner $::env(CORNERS) {
  foreach {kind label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set ends [llength [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts [format "Stage %s: %s %s worst slack %.1f ps, %d failing endpoints" $stage $corner $label $worst $ends]
    report_checks -path_delay $kind -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -format end >> $report
    report_checks -path_delay $kind -corner $corner -group_path_count 3 -fields {slew cap} >> $report
  }
}

# HOLD AT THE SRAM INPUTS
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -to $sram_inputs -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
  set under [llength [lsearch -all -inline -regexp $slacks {^-}]]
  puts [format "Stage %s: %s hold at %d SRAM input pins, worst %.1f ps, median %.1f ps, %d failing" $stage $corner \
    [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $under]
}

# CLOCK TREE
# Latency at every register clock pin, late at the slow corner and early at the fast one, and
# the SRAM clock pins against the registers' mean.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set late {}
  set early {}
  set slew 0.0
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "Stage %s: %s at %d register clock pins, late latency %.1f to %.1f ps (mean %.1f, spread %.1f),\
    early %.1f to %.1f ps (spread %.1f), clock pin slew up to %.1f ps" $stage $name [llength $late] \
    [lindex $late 0] [lindex $late end] $mean [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}] $slew]
  if {$name eq "core_clk"} {
    set offsets {}
    set sram_slew 0.0
    foreach pin $macro_pins {
      lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
      set sram_slew [expr {max($sram_slew, [get_property $pin slew_max])}]
    }
    set offsets [lsort -real $offsets]
    puts [format "Stage %s: %d SRAM clock pins %.1f to %.1f ps from the registers' mean late latency, slew up to %.1f ps" \
      $stage [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $sram_slew]
  }
  foreach corner $::env(CORNERS) {
    report_clock_skew -clock $name -corner $corner -digits 1
    report_clock_latency -clock $name -corner $corner -digits 1
  }
}

# HOLD CELLS BY KIND
# Cells that hold repair put in the chains that end at SRAM inputs and at scan inputs (named
# hold*); a cell in both counts as an SRAM one. The rest are other paths.
proc is_hold_cell {inst} {
  string match hold* [$inst getName]
}

proc hold_chain {iterm} {
  set cells {}
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} {
    lappend cells [[$driver getInst] getName]
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [[$input getNet] getFirstOutput]
      }
    }
    set driver $next
  }
  return $cells
}

set kind_of [dict create]
set pins [dict create sram 0 scan 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master findMTerm SI] ne "NULL"} {
    set kind scan
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {($kind eq "sram" && $pin eq "clk") || ($kind eq "scan" && $pin ne "SI")} {
      continue
    }
    set cells [hold_chain $iterm]
    if {[llength $cells] > 0} {
      dict incr pins $kind
    }
    foreach cell $cells {
      if {![dict exists $kind_of $cell] || $kind eq "sram"} {
        dict set kind_of $cell $kind
      }
    }
  }
}
set sram_cells [llength [lsearch -all [dict values $kind_of] sram]]
set scan_cells [llength [lsearch -all [dict values $kind_of] scan]]
puts [format "Stage %s: %d hold cells, %d before %d SRAM input pins, %d before %d scan inputs, %d on other paths" \
  $stage $hold_cells $sram_cells [dict get $pins sram] $scan_cells [dict get $pins scan] \
  [expr {$hold_cells - $sram_cells - $scan_cells}]]
