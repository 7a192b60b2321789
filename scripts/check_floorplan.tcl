# Holds the placed design and the flow's settings to the floorplan and scan targets. Run with
# OpenROAD from the project root; PLACED_DEF, FLOORPLAN_DEF, PLATFORM_DIR and FLOW_CONFIG may
# point elsewhere.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set placed_def [setting PLACED_DEF build/pnr/placed.def]
set floorplan_def [setting FLOORPLAN_DEF build/pnr/floorplan.def]
set platform [setting PLATFORM_DIR build/platform/asap7_m7]
set config_file [setting FLOW_CONFIG flow/config.mk]
set failures 0

proc verdict {ok item detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# FLOW SETTINGS
set config [dict create]
set file [open $config_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*([^#]*?)\s*(?:#.*)?$} $line -> name value]} {
    dict set config $name $value
  }
}
close $file
foreach name {CORE_TARGET_UTILIZATION CORE_WIDTH_TO_HEIGHT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
              MACRO_CHANNEL_WIDTH SCAN_CHAINS SCAN_SEPARATE_CLOCK SCAN_SEPARATE_CHAIN
              SCAN_CLOCK_PORTS MAX_ROUTING_LAYER} {
  if {![dict exists $config $name]} {
    verdict 0 settings "$name missing from $config_file"
    exit 1
  }
}
verdict [expr {[dict get $config MAX_ROUTING_LAYER] eq "M7"}] settings \
  "MAX_ROUTING_LAYER = [dict get $config MAX_ROUTING_LAYER]"

# LAYOUT
foreach lef [concat [glob $platform/lef/asap7_tech_1x_*.lef] \
                    [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef] \
                    [glob $platform/lef/fakeram*_{256x128,256x64,128x64}.lef]] {
  read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# UTILISATION AT THE FLOORPLAN
# Cells and macros of the floorplan DEF, taps left out, over the core.
set area 0.0
set file [open $floorplan_def]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && ![string match TAPCELL* $master_name]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
close $file
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set target [dict get $config CORE_TARGET_UTILIZATION]
verdict [expr {abs($utilization - $target) <= 2.5}] utilisation \
  [format "%.1f%% of the core at the floorplan, target %s%% (2.5 points allowed for the scan flops)" \
  $utilization $target]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio / [dict get $config CORE_WIDTH_TO_HEIGHT] - 1) < 0.02}] outline \
  [format "core %.2f x %.2f um, width to height %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]

# MACRO ROWS AND ORIENTATIONS
# North row the pre-check copy on the north core edge, south row the commit copy on the south
# edge, each west to east top, slice 0 to 3, bank 0 west of bank 1. Every pin faces its pair's
# channel and the read pins lie in the half next to the band.
proc pin_box {inst pattern} {
  set x0 {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [string match $pattern [$mterm getName]]} {
      set box [$iterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 22}] macros "[llength $macros] macros"

set columns [dict create]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {u_(pre|cmt)_(win|top)} $name -> copy kind]} {
    regexp {g_bank\\?\[(\d)} $name -> bank
    set slice -1
    if {$kind ne "top"} {
      regexp {g_slice\\?\[(\d)} $name -> slice
    }
    set row [expr {$copy eq "pre" ? "north" : "south"}]
    set flush [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set expected [dict get {north,0 MY north,1 R0 south,0 R180 south,1 MX} $row,$bank]
    lassign [pin_box $inst *] px0 py0 px1 py1
    set pins_east [expr {$px0 >= ([$box xMin] + [$box xMax]) / 2}]
    lassign [pin_box $inst rd_out*] rx0 ry0 rx1 ry1
    set mid [expr {([$box yMin] + [$box yMax]) / 2}]
    set reads_face_band [expr {$row eq "north" ? $ry1 <= $mid : $ry0 >= $mid}]
    set facing [expr {$bank == 0 ? $pins_east : !$pins_east}]
    verdict [expr {$flush && [$inst getOrient] eq $expected && $facing && $reads_face_band}] macro_row \
      "$name: $row row, [$inst getOrient] (expected $expected), flush [expr {$flush ? "yes" : "no"}],\
       pins toward the channel [expr {$facing ? "yes" : "no"}], read pins toward the band [expr {$reads_face_band ? "yes" : "no"}]"
    dict set columns $row $slice $bank [$box xMin]
    dict set columns $row $slice width,$bank [$box getDX]
  } elseif {[regexp {u_desc_(lo|hi)} $name]} {
    lassign [pin_box $inst *] px0 py0 px1 py1
    set pins_west [expr {$px1 <= ([$box xMin] + [$box xMax]) / 2}]
    verdict [expr {[$box xMax] == [$core xMax] && $pins_west}] rob_macro \
      "$name: [$inst getOrient], at the east core edge [expr {[$box xMax] == [$core xMax] ? "yes" : "no"}],\
       pins west [expr {$pins_west ? "yes" : "no"}]"
  } else {
    verdict 0 macros "$name is no macro of the floorplan"
  }
}
set channel_target [dict get $config MACRO_CHANNEL_WIDTH]
foreach row {north south} {
  set previous -1
  foreach slice {-1 0 1 2 3} {
    set west [dict get $columns $row $slice 0]
    set east [dict get $columns $row $slice 1]
    set channel [microns [expr {$east - $west - [dict get $columns $row $slice width,0]}]]
    verdict [expr {$west > $previous && abs($channel - $channel_target) < 0.5}] macro_pairs \
      [format "%s row, %s: channel %.2f um" $row [expr {$slice < 0 ? "top" : "slice $slice"}] $channel]
    set previous $east
  }
  verdict 1 macro_pairs [format "%s row starts %.1f um from the west core edge" $row \
    [microns [expr {[dict get $columns $row -1 0] - [$core xMin]}]]]
}

# KEEP-OUTS
# No cell and no row inside a macro's halo.
set halo_x [expr {round([dict get $config MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $config MACRO_ROWS_HALO_Y] * $dbu)}]
proc inside_halo {box} {
  foreach macro $::macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $::halo_x && [$box xMax] > [$keep xMin] - $::halo_x
        && [$box yMin] < [$keep yMax] + $::halo_y && [$box yMax] > [$keep yMin] - $::halo_y} {
      return [$macro getName]
    }
  }
  return ""
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [inside_halo [$inst getBBox]] ne ""} {
    incr intruders
  }
}
set rows_inside 0
foreach row [$block getRows] {
  if {[inside_halo [$row getBBox]] ne ""} {
    incr rows_inside
  }
}
verdict [expr {$intruders == 0 && $rows_inside == 0}] keep_outs \
  "$intruders cells and $rows_inside rows inside the macro halos ([dict get $config MACRO_ROWS_HALO_X] x [dict get $config MACRO_ROWS_HALO_Y] um)"

# PIN SIDES
set west_end [dict get $columns north -1 0]
set sides {
  {^pd_} west {}
  {^dsp_} north west_end
  {^lr[0-7]_} north {}
  {^cd_} east {}
  {^reg_(req|write|addr|wdata|ack|rdata)} south west_end
  {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_en|test_mode)$} south west_end
  {^scan_(in|out)\[} south {}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side limit} $sides {
    if {![regexp $pattern $name]} {
      continue
    }
    incr counted
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend misplaced "$name unplaced"
      break
    }
    set box [[lindex $bpins 0] getBBox]
    switch $side {
      west {set ok [expr {[$box xMin] == [$die xMin]}]}
      east {set ok [expr {[$box xMax] == [$die xMax]}]}
      north {set ok [expr {[$box yMax] == [$die yMax]}]}
      south {set ok [expr {[$box yMin] == [$die yMin]}]}
    }
    if {$limit eq "west_end" && [$box xMax] > $west_end} {
      set ok 0
    }
    if {!$ok} {
      lappend misplaced "$name not on the $side edge[expr {$limit eq "" ? "" : " west of the macro rows"}]"
    }
    break
  }
}
set unclassified {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set known 0
  foreach {pattern side limit} $sides {
    if {[regexp $pattern [$bterm getName]]} {
      set known 1
    }
  }
  if {!$known} {
    lappend unclassified [$bterm getName]
  }
}
verdict [expr {[llength $misplaced] == 0 && [llength $unclassified] == 0}] pin_sides \
  "$counted signal ports by interface, [llength $misplaced] misplaced\
   [lrange $misplaced 0 4], unclassified: [expr {[llength $unclassified] ? $unclassified : "none"}]"

# ROUTING LAYERS
set top [$tech findLayer [dict get $config MAX_ROUTING_LAYER]]
set high {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
    lappend high [$layer getName]
  }
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? [$wire getTechLayer] : [$wire getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {[llength $high] == 0 && $high_shapes == 0}] routing_layers \
  "layers above [$top getName] in the technology: [expr {[llength $high] ? $high : "none"}], pin and supply shapes above it: $high_shapes"

# SCAN CHAINS
proc signal_counts {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [list $inputs $outputs]
}
proc is_buffer {master} {
  return [expr {[signal_counts $master] eq {1 1}}]
}
proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
                && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock domains, traced from the clock ports through buffers and clock gates
array set domain {}
foreach clock_port [dict get $config SCAN_CLOCK_PORTS] {
  set queue [list [[$block findBTerm $clock_port] getNet]]
  array unset seen
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_buffer $master]} {
        lappend queue [output_net $inst]
      } elseif {[is_flop $master] && $pin eq "CLK"} {
        set domain([$inst getName]) $clock_port
      }
    }
  }
}

# synchroniser first stages: D from a flop of another domain, output to one flop of its own
proc through_buffers_back {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [is_flop [$driver getMaster]]} {
      return $driver
    }
    if {![is_buffer [$driver getMaster]]} {
      return NULL
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}
proc functional_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend loads port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        lappend queue [output_net $inst]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

set scan_flops {}
set plain_flops {}
array set first_stage {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    lappend plain_flops [$inst getName]
    continue
  }
  lappend scan_flops $inst
  set name [$inst getName]
  set source [through_buffers_back [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![info exists domain([$source getName])] || ![info exists domain($name)]
      || $domain([$source getName]) eq $domain($name)} {
    continue
  }
  set loads [functional_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] == 1 && [lindex $loads 0] ne "port"
      && [info exists domain([[lindex $loads 0] getName])] && $domain([[lindex $loads 0] getName]) eq $domain($name)} {
    set first_stage($name) 1
  }
}
verdict [expr {[llength $plain_flops] <= 4 && [llength [lsearch -all -inline -not $plain_flops *rst_sync*]] == 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops: $plain_flops"

# the chains, from each scan_in port through SI and QN to its scan_out port; repair may have
# put buffers anywhere on these nets
proc next_in_chain {net chain} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_buffer [$inst getMaster]]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

set chain_count [dict get $config SCAN_CHAINS]
set separate [dict get $config SCAN_SEPARATE_CHAIN]
set separate_clock [dict get $config SCAN_SEPARATE_CLOCK]
array set in_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set order {}
  set ended 0
  set forked 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set found [next_in_chain $net $chain]
    if {[llength $found] != 1} {
      set forked [expr {[llength $found] > 1}]
      break
    }
    if {$found eq "port"} {
      set ended 1
      break
    }
    lappend order $found
    set net [[$found findITerm QN] getNet]
  }
  set wrong_domain 0
  foreach inst $order {
    set name [$inst getName]
    set in_chain($name) $chain
    set clock [expr {[info exists domain($name)] ? $domain($name) : "none"}]
    if {($chain == $separate) != ($clock eq $separate_clock)} {
      incr wrong_domain
    }
  }
  set last [expr {[llength $order] ? [[lindex $order end] getName] : ""}]
  set ends_on_first_stage [expr {$last ne "" && [info exists first_stage($last)]}]
  verdict [expr {$ended && [llength $order] > 0 && $wrong_domain == 0 && !$ends_on_first_stage}] scan_chain \
    "chain $chain: [llength $order] flops, [expr {$ended ? "reaches scan_out" : ($forked ? "forks" : "does not reach scan_out")}],\
     $wrong_domain of the wrong domain, last $last[expr {$ends_on_first_stage ? " (a synchroniser's first stage)" : ""}]"
  if {$chain != $separate} {
    lappend lengths [llength $order]
  }
}
set missing 0
set separate_missing 0
foreach inst $scan_flops {
  set name [$inst getName]
  if {![info exists in_chain($name)]} {
    incr missing
  } elseif {[info exists domain($name)] && $domain($name) eq $separate_clock && $in_chain($name) != $separate} {
    incr separate_missing
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$missing == 0 && $separate_missing == 0}] scan_cover \
  "$missing scan flops in no chain, $separate_missing $separate_clock flops outside chain $separate"
verdict [expr {$longest - $shortest <= max(2, $longest / 100)}] scan_balance \
  "chains other than $separate hold $shortest to $longest flops"
puts "first stages of synchronisers: [lsort [array names first_stage]]"

puts "Floorplan check: [expr {$failures ? "FAIL, $failures items" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
