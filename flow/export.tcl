source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(EXPORT_STAGE)
set out $::env(PNR_OUTPUT_DIR)
file mkdir $out

# LAYOUT FILES
if {$stage eq "floorplan"} {
  load_design 2_floorplan.odb 2_floorplan.sdc
  write_db $out/floorplan.odb
  write_def $out/floorplan.def
  exit
}
load_design 3_place.odb 3_place.sdc
write_db $out/placed.odb
write_def $out/placed.def
# Taps have no Liberty view, so the netlist for equivalence leaves them out.
write_verilog -remove_cells [find_physical_only_masters] $out/placed.v

# CELLS AND AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob -- $name {
    SDF* {dict incr counts flops; dict incr counts scan_flops}
    DFF* {dict incr counts flops}
    ICG* {dict incr counts clock_gates}
    BUF* - HB* {dict incr counts buffers}
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "Placed: %d cells (%d flops, %d scan flops, %d clock gates, %d buffers), %d taps" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] \
  [dict get $counts clock_gates] [dict get $counts buffers] [dict get $counts taps]]
puts [format "Placed: cell area %.1f um2, macro area %.1f um2, utilisation %.1f%%, SLVT %.1f%% of cells" \
  [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# CHANNELS BETWEEN PAIRED MACROS
# Room left there for the delay cells on the macro inputs.
set channels [dict create]
set channel_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 2 * $::env(MACRO_CHANNEL_WIDTH) * [$block getDbUnitsPerMicron]} {
    set key "[$box xMin] [$box xMax] [expr {[$box yMin] > [$core yMin] + [$core dy] / 2}]"
    set low [expr {[dict exists $channels $key] ? min([lindex [dict get $channels $key] 0], [$box yMin]) : [$box yMin]}]
    set high [expr {[dict exists $channels $key] ? max([lindex [dict get $channels $key] 1], [$box yMax]) : [$box yMax]}]
    dict set channels $key [list $low $high]
    dict incr channel_rows $key [expr {[$box dx] * [$box dy]}]
  }
}
set channel_area 0.0
dict for {key area} $channel_rows {
  set channel_area [expr {$channel_area + $area}]
}
set channel_cells 0
set channel_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {key span} $channels {
    if {$x > [lindex $key 0] && $x < [lindex $key 1] && $y > [lindex $span 0] && $y < [lindex $span 1]} {
      incr channel_cells
      set channel_cell_area [expr {$channel_cell_area + double([$master getWidth]) * [$master getHeight]}]
      break
    }
  }
}
puts [format "Placed: %d channel columns, %d cells in them, %.0f of %.0f um2 used (%.0f%%)" \
  [dict size $channels] $channel_cells [expr {$channel_cell_area / $dbu2}] [expr {$channel_area / $dbu2}] \
  [expr {100 * $channel_cell_area / max(1, $channel_area)}]]

# SCAN ENABLE TREE
set queue [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
set enable_buffers 0
set enable_loads 0
set widest 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set signal_pins [lsearch -all -inline -not [lmap mterm [[$inst getMaster] getMTerms] {$mterm getSigType}] POWER]
    if {[llength [lsearch -all -inline -not $signal_pins GROUND]] == 2} {
      incr enable_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      incr enable_loads
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "Placed: $::env(SCAN_ENABLE_PORT) reaches $enable_loads pins through $enable_buffers buffers and inverters, largest fanout $widest"

# TIMING AT THE SLOW CORNER
# Ideal clocks until the tree is built.
estimate_parasitics -placement
set report $out/placed_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
puts "Placed: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps,\
  hold WNS [format %.1f [worst_slack -min]] ps (in $report)"
foreach clock [get_clocks *] {
  set group [get_name $clock]
  foreach kind {max min} {
    set path [find_timing_paths -path_group $group -path_delay $kind -group_path_count 1]
    set slack($kind) [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
  }
  puts "Placed: $group setup WNS $slack(max) ps, hold WNS $slack(min) ps"
}

# CONGESTION ESTIMATE
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/placed_congestion.rpt

# STATIC DROP ESTIMATE
# Every macro is taken as accessed each cycle. Supply enters at the M7 feed points.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3}
    fakeram_256x64 - fakeram7_128x64 {set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3}
  }
}
set supply $::env(VOLTAGE)
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources $out/feed_points_$net.csv
  set file [open $sources w]
  foreach line [lrange [split [read [set feed [open $::env(PNR_FEED_POINTS)]]] "\n"] 1 end] {
    lassign [split $line "\t"] point_net layer x y
    if {$point_net eq $net} {
      puts $file "$x,$y,0.544,$volts"
    }
  }
  close $feed
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $out/ir_$net.csv
  set worst 0.0
  set file [open $out/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set worst [expr {max($worst, abs($volts - [lindex [split $line ,] 5]))}]
  }
  close $file
  puts [format "Placed: %s static drop %.1f mV, %.2f%% of %.2f V" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply}] $supply]
}
