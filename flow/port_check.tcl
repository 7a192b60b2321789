# PORT BUFFERS
# Sign-off wants a buffer between every signal port and the logic behind it. An input that
# drives logic must drive exactly its kept buffer, of the planned cell, at the planned site,
# within reach of its pin along the edge and within the strip's depth from the core edge or
# from the macro that the pin sits over. An input without a planned buffer must drive nothing.
# An output net may reach buffers, inverters and delay cells only, or be driven by a tie cell.
# The clock ports are left to the tree. Any other case fails the stage.
proc input_buffer_plan {} {
  set plan [dict create]
  set file [open $::env(INPUT_BUFFER_PLAN)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] port buffer edge x y
    dict set plan $port [list $buffer $edge $x $y]
  }
  close $file
  return $plan
}

# Macros with their halos, and the channel between two macros of a row, which a pin over it
# sees as macro; with the x spans of the channels, which no input buffer may take.
proc port_keep_out {} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(INPUT_BUFFER_HALO) * [$block getDbUnitsPerMicron])}]
  set channel [expr {round($::env(INPUT_BUFFER_CHANNEL) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set channels {}
  set spans {}
  foreach west $boxes {
    foreach east $boxes {
      set gap [expr {[lindex $east 0] - [lindex $west 2]}]
      if {$gap >= 0 && $gap <= $channel && [lindex $east 1] < [lindex $west 3] && [lindex $east 3] > [lindex $west 1]} {
        lappend spans [list [expr {[lindex $west 2] - $halo}] [expr {[lindex $east 0] + $halo}]]
        lappend channels [list [lindex $west 2] [expr {max([lindex $west 1], [lindex $east 1])}] [lindex $east 0] \
          [expr {min([lindex $west 3], [lindex $east 3])}]]
      }
    }
  }
  return [list [concat $boxes $channels] $spans]
}

# The first point inside the core on the line from a pin, past any macro or channel that the
# line meets from the edge, and whether one was met. The line runs at the pin's x from the
# north and south edges, and at a row's y from the east and west edges.
proc edge_anchor {edge position boxes} {
  set core [[ord::get_db_block] getCoreArea]
  set over 0
  set anchor [$core [dict get {N yMax S yMin W xMin E xMax} $edge]]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      switch $edge {
        N {set hit [expr {$position >= $x0 && $position < $x1 && $anchor > $y0 && $anchor <= $y1}]; set next $y0}
        S {set hit [expr {$position >= $x0 && $position < $x1 && $anchor >= $y0 && $anchor < $y1}]; set next $y1}
        W {set hit [expr {$position >= $y0 && $position < $y1 && $anchor >= $x0 && $anchor < $x1}]; set next $x1}
        E {set hit [expr {$position >= $y0 && $position < $y1 && $anchor > $x0 && $anchor <= $x1}]; set next $x0}
      }
      if {$hit} {
        set anchor $next
        set over 1
        set moved 1
      }
    }
  }
  return [list $anchor $over]
}

# The buffer's depth past its anchor and its distance along the edge from its pin.
proc input_buffer_depth {edge pin_x pin_y inst boxes} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    N {set anchor [lindex [edge_anchor N $pin_x $boxes] 0]; return [list [expr {$anchor - [$box yMax]}] [expr {abs([$box xMin] - $pin_x)}]]}
    S {set anchor [lindex [edge_anchor S $pin_x $boxes] 0]; return [list [expr {[$box yMin] - $anchor}] [expr {abs([$box xMin] - $pin_x)}]]}
    W {set anchor [lindex [edge_anchor W $middle $boxes] 0]; return [list [expr {[$box xMin] - $anchor}] [expr {abs($middle - $pin_y)}]]}
    E {set anchor [lindex [edge_anchor E $middle $boxes] 0]; return [list [expr {$anchor - [$box xMax]}] [expr {abs($middle - $pin_y)}]]}
  }
}

proc check_port_buffers {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plan [input_buffer_plan]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set max_depth [expr {$::env(INPUT_BUFFER_STRIP_ROWS) * $row_height}]
  set reach [expr {round($::env(INPUT_BUFFER_REACH) * $dbu)}]
  set boxes [lindex [port_keep_out] 0]
  set bare {}
  set inputs 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || $name in {core_clk reg_clk}} {
      continue
    }
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[$port getIoType] eq "INPUT"} {
      if {![dict exists $plan $name]} {
        if {[llength $loads]} {
          lappend bare "$name (no kept buffer)"
        }
        continue
      }
      incr inputs
      lassign [dict get $plan $name] buffer edge x y
      if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne $buffer} {
        lappend bare "$name ([llength $loads] loads)"
        continue
      }
      set inst [[lindex $loads 0] getInst]
      if {[[$inst getMaster] getName] ne $::env(INPUT_BUFFER_CELL) || [$inst getLocation] ne [list $x $y] \
          || [$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch] || ![$net isDoNotTouch]} {
        lappend bare "$name ([$inst getName] changed or moved)"
        continue
      }
      set pin [[lindex [$port getBPins] 0] getBBox]
      lassign [input_buffer_depth $edge [expr {([$pin xMin] + [$pin xMax]) / 2}] \
        [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst $boxes] depth along
      if {$depth < 0 || $depth > ($edge in {N S} ? $max_depth : $reach) || $along > $reach} {
        lappend bare "$name ([$inst getName] outside its place, depth $depth along $along)"
      }
      continue
    }
    foreach iterm $loads {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|HB[0-9])} $master] && !([regexp {^TIE} $master] && [$iterm isOutputSignal])} {
        lappend bare "$name ($master)"
        break
      }
    }
  }
  puts "Ports: $stage, $inputs inputs on their kept buffers, [llength $bare] ports reach logic without their buffer\
    [lrange $bare 0 9]"
  if {[llength $bare] || $inputs == 0} {
    utl::error FLW 967 "$stage: ports without their buffer"
  }
}
