source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# Layout names escape the brackets of bus bits; ports do not.
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name in the start layout"
  }
  return $inst
}

proc is_port_net {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}
set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

remove_fillers
global_route -start_incremental

# NETS OF THE PATCH
set new_nets [dict create]
proc patch_net {reference} {
  set kind [lindex [split $reference :] 0]
  set name [join [lrange [split $reference :] 1 end] :]
  set block [ord::get_db_block]
  if {$kind eq "old"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 961 "ECO: no net $name in the start layout"
    }
    return $net
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $::new_nets $name]
}

# CELLS
# New registers are the scan twins of the synthesised flops, as in the flow's swap.
set new_insts {}
set new_registers {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set is_register [regexp {^DFF([HL])QNx(\d+)_(.*)$} $master_name -> edge drive suffix]
  if {$is_register} {
    set master_name "SDF${edge}x${drive}_$suffix"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [layout_name $name]]
  foreach {pin reference} $pins {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_insts $inst
  if {$is_register} {
    lappend new_registers $name
  }
}

# CHANGED REGISTERS
set dead_nets {}
foreach entry $eco_registers {
  lassign $entry name reference
  set iterm [[find_inst $name] findITerm D]
  lappend dead_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  touch [patch_net $reference]
}

# CHANGED OUTPUTS
# Each output keeps a port buffer like its neighbours; whatever drove the port before (a tie for
# a reserved bit) is removed.
set removed {}
foreach entry $eco_outputs {
  lassign $entry port reference
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lappend removed [$driver getName]
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $port_net && [$other isInputSignal]} {
          lappend dead_nets [$other getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_BUFFER)] \
    "eco_output_[string map {[ _ ] {}} $port]"]
  [$buffer findITerm A] connect [patch_net $reference]
  [$buffer findITerm Y] connect $port_net
  touch $port_net
  lappend new_insts $buffer
}

# UNREAD LOGIC
# Gates that fed only what the patch replaced are removed, back to the registers.
proc has_loads {net} {
  if {[is_port_net $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set work $dead_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[has_loads $net] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set read 1
      }
    }
    if {$read} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend work [$iterm getNet]
        touch [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && ![is_port_net $net]} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach name $removed {
  puts "ECO: removed $name"
}

# PLACEMENT
# New cells start at the mean of what they connect to (the driver alone on an old net, which may
# be wide), and only they move in the detailed placement.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] [list [expr {[[$block getCoreArea] xMin]}] [expr {[[$block getCoreArea] yMin]}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set is_new [dict exists $new_nets [$net getName]]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {!$is_new && ![$other isOutputSignal] && ![dict exists $position [$other_inst getName]]} {
          continue
        }
        if {[dict exists $position [$other_inst getName]]} {
          lassign [dict get $position [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}

# SCAN AND CLOCK
# A new register takes the clock net, scan enable and chain position of the nearest register of
# its gated clock: it goes into the chain just ahead of that register.
foreach entry $eco_clock_peers {
  lassign $entry name peers
  set inst [find_inst $name]
  lassign [dict get $position [$inst getName]] x y
  set best ""
  set best_distance ""
  foreach peer_name $peers {
    set peer [find_inst $peer_name]
    if {[$peer findITerm SI] eq "NULL" || [[$peer findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [centre $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "ECO: no scan register on the clock of $name"
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
    touch [[$best findITerm $pin] getNet]
  }
  set chain_net [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $chain_net
  puts [format "ECO: %s on the clock net %s, in the chain ahead of %s (%.1f um away)" $name \
    [[[$best findITerm CLK] getNet] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts [format "ECO: %d cells added, %d removed, largest legalisation move %.1f um" [llength $new_insts] \
  [llength $removed] [expr {$moved / 1000.0}]]

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched_nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 964 "ECO: nets left unrouted"
}

# CHAIN RECORD
# Each chain is traced from its scan input through buffers and inverters to its scan output, and
# its length recorded for the scan shift simulation.
proc next_scan_input {net} {
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {![$master isSequential] && ![$master isBlock] && [llength [$inst getITerms]] <= 4} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  while {1} {
    set found [next_scan_input $net]
    if {[llength $found] != 1} {
      utl::error FLW 965 "ECO: chain $chain has [llength $found] next stages after $flops flops"
    }
    lassign [lindex $found 0] what stage
    if {$what eq "port"} {
      break
    }
    incr flops
    set net [[[$stage getInst] findITerm QN] getNet]
  }
  set kind [expr {$chain == $::env(SCAN_SEPARATE_CHAIN) ? $::env(SCAN_SEPARATE_CLOCK) : "main"}]
  puts [format "Scan: eco, chain %2d %-8s %5d flops, ends at %s" $chain $kind $flops [$stage getName]]
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
