# SCAN CHAINS BY LOCATION
# The flops of SCAN_SEPARATE_CLOCK get a chain of their own. The others are cut into equal
# chains by x, and each chain runs north along the west half of its strip and back south
# along the east half, so both ends lie near the scan ports on the south edge.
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

# CLOCK DOMAINS
# Traced from each clock port through buffers, inverters and clock gates to the flops.
array set domain {}
foreach clock_port $::env(SCAN_CLOCK_PORTS) {
  set queue [list [[$block findBTerm $clock_port] getNet]]
  array unset seen
  while {[llength $queue] > 0} {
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
      } elseif {[$master findMTerm SI] ne "NULL" && $pin eq "CLK"} {
        set domain([$inst getName]) $clock_port
      }
    }
  }
}

# SYNCHRONISER FIRST STAGES
# A scan flop whose D comes from a flop of another domain and whose output feeds one flop
# alone, of its own domain; buffers and inverters count as wire.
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
      if {[is_buffer [$inst getMaster]]} {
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

# PARTITION
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set separate {}
set main {}
foreach inst $flops {
  lassign [centre $inst] x y
  set entry [list $inst $x $y]
  if {$domain([$inst getName]) eq $::env(SCAN_SEPARATE_CLOCK)} {
    lappend separate $entry
  } else {
    lappend main $entry
  }
}

proc u_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set up [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  return [concat $up $down]
}

set main [lsort -integer -index 1 $main]
set strips {}
set strip_count [expr {$chain_count - 1}]
set total [llength $main]
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * $total / $strip_count}]
  set last [expr {($strip + 1) * $total / $strip_count - 1}]
  lappend strips [u_order [lrange $main $first $last]]
}

# PORT PAIRS
# The separate chain has its own pair; the strips take the others from west to east.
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
set chains [dict create $separate_chain [u_order $separate]]
foreach pair $pairs strip $strips {
  dict set chains [lindex $pair 0] $strip
}

# STITCH
# Placement buffered the ports before the chains existed, so the scan ports get the buffer that
# the other outputs have, unplaced until the incremental placement below.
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
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {[$in getNet] eq "NULL"} {
    $in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set previous [port_buffer $port_master [$in getNet] "scan_in_buffer_$chain"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }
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
  set kind [expr {$chain == $separate_chain ? $::env(SCAN_SEPARATE_CLOCK) : "main"}]
  puts [format "Scan: chain %2d %-8s %5d flops, first %s, last %s" $chain $kind [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# The tie cells and buffers that held the scan outputs low now drive nothing.
eliminate_dead_logic
global_connect

global_placement -incremental -timing_driven -density [place_density_with_lb_addon]
