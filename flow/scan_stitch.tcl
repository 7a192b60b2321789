# SCAN CHAINS BY CLOCK BRANCH
# Flops are grouped by the clock gate that drives them, or by the port for flops with none,
# so that consecutive flops of a chain share a branch of the tree. A chain that crosses
# branches sees their difference in insertion delay as hold skew on each crossing. The flops
# of SCAN_SEPARATE_CLOCK get a chain of their own; the others form one sequence, cut into
# chains of equal length. The chains are stitched after global placement and stitched again
# once the tree stands (scan_stage tree), when each branch is ordered by the tree's leaf
# buffers too.
if {![info exists scan_stage]} {
  set scan_stage place
}
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc is_buffer {master} {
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
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK DOMAINS AND BRANCHES
# Traced from each clock port through buffers, inverters and clock gates to the flops.
array set domain {}
array set branch {}
foreach clock_port $::env(SCAN_CLOCK_PORTS) {
  set queue [list [list [[$block findBTerm $clock_port] getNet] $clock_port]]
  array unset seen
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gate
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
        lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[is_buffer $master]} {
        lappend queue [list [output_net $inst] $gate]
      } elseif {[$master findMTerm SI] ne "NULL" && $pin eq "CLK"} {
        set domain([$inst getName]) $clock_port
        set branch([$inst getName]) $gate
      }
    }
  }
}

# SPARE FLOPS
# A spare flop hangs on the clock port until a fix moves it, so it joins the branch of the
# nearest flop of its domain, where the chain passes by anyway.
set spares {}
set others {}
foreach name [array names branch] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {[string match spare_* $name]} {
    lappend spares [list $name $x $y]
  } else {
    lappend others [list $name $x $y]
  }
}
foreach spare $spares {
  lassign $spare name x y
  set best ""
  set best_distance -1
  foreach other $others {
    lassign $other other_name u v
    if {$domain($other_name) ne $domain($name)} {
      continue
    }
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $other_name
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set branch($name) $branch($best)
  }
}

# SYNCHRONISER FIRST STAGES
# A scan flop whose D comes from a flop of another domain and whose output feeds one flop
# alone, of its own domain; buffers and inverters count as wire, and scan inputs do not count.
proc flop_driver {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![is_buffer $master]} {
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

proc flop_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend loads port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        continue
      } elseif {[is_buffer [$inst getMaster]]} {
        lappend queue [output_net $inst]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![info exists domain($name)]} {
    utl::error FLW 940 "Scan flop $name is clocked from none of $::env(SCAN_CLOCK_PORTS)"
  }
  lappend flops $inst
  set source [flop_driver [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![info exists domain([$source getName])] \
      || $domain([$source getName]) eq $domain($name)} {
    continue
  }
  set loads [flop_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] == 1 && [lindex $loads 0] ne "port" \
      && [info exists domain([[lindex $loads 0] getName])] \
      && $domain([[lindex $loads 0] getName]) eq $domain($name)} {
    lappend first_stages $name
  }
}
puts "Scan: [llength $flops] scan flops, [llength $first_stages] synchroniser first stages"
foreach name $first_stages {
  puts "Scan: synchroniser first stage $name"
}

# ORDER
# Groups are taken nearest first from where the last one ended, and the flops of a group
# nearest first from where the chain entered it. After the tree, a branch's flops are grouped
# again by the leaf buffer that clocks them.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {entries x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Returns the ordered entries and the point where the order ends.
proc group_order {groups x y inner_key} {
  set centres [dict create]
  dict for {name entries} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    dict set centres $name [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
  }
  set order {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance -1
    dict for {name centre} $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    set entries [dict get $groups $best]
    dict unset groups $best
    dict unset centres $best
    if {$inner_key ne ""} {
      set inner [dict create]
      foreach entry $entries {
        dict lappend inner [lindex $entry $inner_key] $entry
      }
      lassign [group_order $inner $x $y ""] part x y
      lappend order {*}$part
      continue
    }
    while {[llength $entries] > 0} {
      set index [nearest $entries $x $y]
      set entry [lindex $entries $index]
      set entries [lreplace $entries $index $index]
      lappend order $entry
      set x [lindex $entry 1]
      set y [lindex $entry 2]
    }
  }
  return [list $order $x $y]
}

proc clock_driver {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
}

set separate_groups [dict create]
set main_groups [dict create]
foreach inst $flops {
  lassign [centre $inst] x y
  set entry [list $inst $x $y [clock_driver $inst]]
  set name [$inst getName]
  if {$domain($name) eq $::env(SCAN_SEPARATE_CLOCK)} {
    dict lappend separate_groups $branch($name) $entry
  } else {
    dict lappend main_groups $branch($name) $entry
  }
}
puts "Scan: [dict size $main_groups] clock branches in the main chains,\
  [dict size $separate_groups] in the $::env(SCAN_SEPARATE_CLOCK) chain"

# The sequence starts at the south-west corner, near the first scan ports.
set die [$block getDieArea]
set leaf_key [expr {$scan_stage eq "tree" ? 3 : ""}]
set main [lindex [group_order $main_groups [$die xMin] [$die yMin] $leaf_key] 0]
set separate [lindex [group_order $separate_groups [$die xMin] [$die yMin] $leaf_key] 0]

set main_chains {}
set strip_count [expr {$chain_count - 1}]
set total [llength $main]
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * $total / $strip_count}]
  set last [expr {($strip + 1) * $total / $strip_count - 1}]
  set chain [lrange $main $first $last]
  lappend main_chains [list [lindex $chain 0 1] $chain]
}
set main_chains [lsort -integer -index 0 $main_chains]

# PORT PAIRS
# The separate chain has its own pair; the other chains take the rest by the x of their
# first flop, from west to east.
proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set separate_chain $::env(SCAN_SEPARATE_CHAIN)
set pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $separate_chain} {
    lappend pairs [list $chain [port_x "scan_in\[$chain\]"]]
  }
}
set pairs [lsort -integer -index 1 $pairs]

if {[llength $separate] == 0} {
  utl::error FLW 942 "No scan flop is clocked from $::env(SCAN_SEPARATE_CLOCK)"
}
set chains [dict create $separate_chain $separate]
foreach pair $pairs piece $main_chains {
  dict set chains [lindex $pair 0] [lindex $piece 1]
}

# STITCH
# Placement buffered the ports before the chains existed, so the scan ports get the buffer that
# the other outputs have, unplaced until the incremental placement below. After the tree the
# port buffers stay and every scan input is joined again.
if {$scan_stage eq "place"} {
  set port_master NULL
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_master [[$iterm getInst] getMaster]
      }
    }
    if {$port_master ne "NULL"} {
      break
    }
  }
  if {$port_master eq "NULL"} {
    utl::error FLW 943 "No output port has a buffer to copy for the scan ports"
  }

  # Returns the net that a new buffer drives from the given one.
  proc port_buffer {master net name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set driven [odb::dbNet_create $block "${name}_net"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set iterm [$buffer findITerm [$mterm getName]]
      $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $driven}]
    }
    return $driven
  }
} else {
  # The net that feeds a chain's first scan input, and the pin or port on its last flop's
  # output, are found through the buffers that placement and repair left between them and the
  # ports.
  proc buffer_input_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  proc source_port {net} {
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
      }
      if {![is_buffer [[$driver getInst] getMaster]]} {
        return ""
      }
      set net [buffer_input_net [$driver getInst]]
    }
    return ""
  }

  set chain_input [dict create]
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [regexp {^scan_in\[(\d+)\]$} [source_port $net] -> chain]} {
      dict set chain_input $chain $net
    }
  }
  set chain_output [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail $port
    set net [$port getNet]
    # A buffer that also feeds logic stays where it is: the port's branch leaves it.
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {![is_buffer [$driver getMaster]] || $sinks != 1} {
        break
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set tail $iterm
        }
      }
      set net [$tail getNet]
    }
    dict set chain_output $chain $tail
  }
  if {[dict size $chain_input] != $chain_count || [dict size $chain_output] != $chain_count} {
    utl::error FLW 944 "Found the ends of [dict size $chain_input] and [dict size $chain_output] of $chain_count scan chains"
  }
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
}

proc ends_on_first_stage {order first_stages} {
  return [expr {[lsearch -exact $first_stages [[lindex $order end 0] getName]] >= 0}]
}

dict for {chain order} $chains {
  # A chain never ends on a synchroniser's first stage: the nearest flop before it goes last.
  set position [expr {[llength $order] - 1}]
  while {[ends_on_first_stage $order $first_stages] && $position > 0} {
    incr position -1
    set moved [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $moved]]
  }
  if {[ends_on_first_stage $order $first_stages]} {
    utl::error FLW 941 "Scan chain $chain can only end on a synchroniser's first stage"
  }

  # Registers kept for their names may leave QN unread, and a scan port may have no net yet.
  if {$scan_stage eq "place"} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {[$in getNet] eq "NULL"} {
      $in connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    # The scan inputs have their kept buffers from before global placement.
    set kept [lindex [[$in getNet] getITerms] 0]
    if {$kept ne "" && [string match input_buffer_* [[$kept getInst] getName]]} {
      set previous [output_net [$kept getInst]]
    } else {
      set previous [port_buffer $port_master [$in getNet] "scan_in_buffer_$chain"]
    }
  } else {
    set previous [dict get $chain_input $chain]
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }
  if {$scan_stage eq "place"} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $tied
    }
    $out connect [port_buffer $port_master $previous "scan_out_buffer_$chain"]
  } else {
    set tail [dict get $chain_output $chain]
    $tail disconnect
    $tail connect $previous
  }
  set crossings 0
  set leaf_changes 0
  set previous_branch ""
  set previous_leaf ""
  foreach entry $order {
    set name [[lindex $entry 0] getName]
    if {$previous_branch ne "" && $branch($name) ne $previous_branch} {
      incr crossings
    }
    if {$previous_leaf ne "" && [lindex $entry 3] ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_branch $branch($name)
    set previous_leaf [lindex $entry 3]
  }
  set kind [expr {$chain == $separate_chain ? $::env(SCAN_SEPARATE_CLOCK) : "main"}]
  puts [format "Scan: %s, chain %2d %-8s %5d flops, %3d branch changes, %4d clock driver changes, first %s, last %s" \
    $scan_stage $chain $kind [llength $order] $crossings $leaf_changes [[lindex $order 0 0] getName] \
    [[lindex $order end 0] getName]]
}

# The tie cells and buffers that held the scan outputs low, and after the tree the buffers that
# placement put on the old scan connections, now drive nothing.
eliminate_dead_logic
global_connect
source [file join [file dirname [info script]] spare_check.tcl]
check_spares "$scan_stage stitch"

if {$scan_stage eq "place"} {
  global_placement -incremental -timing_driven -density [place_density_with_lb_addon]
}
