# INPUT PORT BUFFERS
# Every input that drives logic gets one buffer of the same kind, placed and fixed before
# global placement and kept with its port net from here on, so that the chip sees the same
# first cell on every input and hold repair pads behind it. A pin that faces standard-cell rows
# has its buffer beside it. A pin over a macro has it in a strip of the first rows past the
# macro at the pin's x, or at the pin's y on the east and west edges, clear of the macro
# channels. The clock ports are left to the tree and the unread inputs get none. The scan
# inputs drive nothing yet, and the scan stitch starts each chain on their buffer.
source [file join [file dirname [info script]] free_sites.tcl]

set block [ord::get_db_block]
set ::master [[ord::get_db] findMaster $::env(INPUT_BUFFER_CELL)]
set ::strip_rows $::env(INPUT_BUFFER_STRIP_ROWS)
set reach [expr {round($::env(INPUT_BUFFER_REACH) * [$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] port_check.tcl]
lassign [port_keep_out] ::macro_boxes ::channel_spans

proc in_channel {x width} {
  foreach span $::channel_spans {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# The nearest open x on row y, clear of the channels, within reach of start, or -1.
proc nearest_clear {row_y start width reach} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set start [free_sites_snap $row_y $start]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
      set x [free_sites_snap $row_y $x]
      if {![in_channel $x $width] && [free_sites_open $row_y $x $width]} {
        return $x
      }
    }
  }
  return -1
}

free_sites_init
set row_height [expr {[lindex [free_sites_row_ys] 1] - [lindex [free_sites_row_ys] 0]}]
set kept {}
set core [$block getCoreArea]
set plan [open $::env(INPUT_BUFFER_PLAN) w]
puts $plan "port\tbuffer\tedge\tx\ty\tplace"
set placed 0
set strip 0
set unread {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in $::env(SCAN_CLOCK_PORTS)} {
    continue
  }
  if {$net eq "NULL" && [regexp {^scan_in\[(\d+)\]$} $name -> chain]} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  if {$net eq "NULL"} {
    lappend unread $name
    continue
  }
  if {[llength [$net getITerms]] == 0 && ![string match scan_in* $name]} {
    lappend unread $name
    continue
  }

  # EDGE
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$pin_y >= [$core yMax] ? "N" : $pin_y <= [$core yMin] ? "S" : $pin_x <= [$core xMin] ? "W" : "E"}]

  # BUFFER
  set label [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $::master "input_buffer_$label"]
  set driven [odb::dbNet_create $block "input_buffer_${label}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $driven
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $driven
    }
  }

  # PLACE
  # North and south: the strip rows past the anchor at the pin's x, nearest the pin's x. East
  # and west: the rows within reach of the pin's y, each from its own anchor.
  set width [$::master getWidth]
  set best {}
  if {$edge in {N S}} {
    lassign [edge_anchor $edge $pin_x $::macro_boxes] anchor over_macro
    set rows {}
    foreach row_y [free_sites_row_ys] {
      set depth [expr {$edge eq "N" ? $anchor - ($row_y + $row_height) : $row_y - $anchor}]
      if {$depth >= 0 && $depth < $::strip_rows * $row_height} {
        lappend rows [list $row_y $depth]
      }
    }
    foreach row $rows {
      lassign $row row_y depth
      set x [nearest_clear $row_y $pin_x $width $reach]
      if {$x >= 0 && ([llength $best] == 0 || abs($x - $pin_x) + $depth < [lindex $best 2])} {
        set best [list $x $row_y [expr {abs($x - $pin_x) + $depth}] $over_macro]
      }
    }
  } else {
    foreach row_y [free_sites_row_ys] {
      set along [expr {abs($row_y + $row_height / 2 - $pin_y)}]
      if {$along > $reach} {
        continue
      }
      lassign [edge_anchor $edge [expr {$row_y + $row_height / 2}] $::macro_boxes] anchor over
      set start [expr {$edge eq "W" ? $anchor : $anchor - $width}]
      set x [nearest_clear $row_y $start $width $reach]
      if {$x >= 0 && ([llength $best] == 0 || $along + abs($x - $start) < [lindex $best 2])} {
        set best [list $x $row_y [expr {$along + abs($x - $start)}] $over]
      }
    }
  }
  if {[llength $best] == 0} {
    utl::error FLW 975 "No site for the buffer of $name within [expr {$reach / 1000.0}] um of its place"
  }
  set over_macro [lindex $best 3]
  lassign $best x y
  free_sites_place $buffer $x $y
  lappend kept $buffer $net
  incr placed
  if {$over_macro} {
    incr strip
  }
  puts $plan [join [list $name [$buffer getName] $edge $x $y [expr {$over_macro ? "strip" : "beside"}]] "\t"]
}
close $plan

# Supplies first, since a protected cell takes no new connection.
global_connect
foreach {buffer net} $kept {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "Ports: $placed input buffers fixed and kept, $strip of them in the strips past the macros"
puts "Ports: no buffer on the clock ports $::env(SCAN_CLOCK_PORTS) and on [llength $unread] unread inputs [lsort -dictionary $unread]"
if {[lsort $unread] ne [lsort $::env(INPUT_BUFFER_UNREAD)]} {
  utl::error FLW 976 "The unread inputs differ from the list of the settings"
}
