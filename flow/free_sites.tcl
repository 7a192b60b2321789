# FREE SITES
# Row pieces and the cells already placed on them, for the cells that the flow places by
# itself before global placement: the spare clusters and the input port buffers. Lengths are
# in database units.
proc free_sites_init {} {
  global free_rows free_taken
  set block [ord::get_db_block]
  array unset free_rows
  array unset free_taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend free_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    free_sites_take $inst
  }
}

proc free_sites_take {inst} {
  global free_rows free_taken
  set box [$inst getBBox]
  foreach y [array names free_rows] {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend free_taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_sites_row_ys {} {
  global free_rows
  return [lsort -integer [array names free_rows]]
}

# The row piece at y that holds [x, x + width), or an empty list.
proc free_sites_piece {y x width} {
  global free_rows
  if {![info exists free_rows($y)]} {
    return {}
  }
  foreach piece $free_rows($y) {
    lassign $piece low high
    if {$x >= $low && $x + $width <= $high} {
      return $piece
    }
  }
  return {}
}

proc free_sites_open {y x width} {
  global free_taken
  if {[llength [free_sites_piece $y $x $width]] == 0} {
    return 0
  }
  if {[info exists free_taken($y)]} {
    foreach span $free_taken($y) {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Snaps x down to a site of the row piece at y that starts at or left of x.
proc free_sites_snap {y x} {
  global free_rows
  if {![info exists free_rows($y)]} {
    return $x
  }
  foreach piece $free_rows($y) {
    lassign $piece low high orient site
    if {$x >= $low && $x < $high} {
      return [expr {$low + (($x - $low) / $site) * $site}]
    }
  }
  return $x
}

# The nearest open x on row y to the given x, searching at most reach either way, or -1.
proc free_sites_nearest {y x width reach} {
  global free_rows
  if {![info exists free_rows($y)]} {
    return -1
  }
  set site [lindex $free_rows($y) 0 3]
  set start [free_sites_snap $y $x]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
      set candidate [free_sites_snap $y $candidate]
      if {[free_sites_open $y $candidate $width]} {
        return $candidate
      }
    }
  }
  return -1
}

proc free_sites_orient {y x} {
  return [lindex [free_sites_piece $y $x 0] 2]
}

proc free_sites_place {inst x y} {
  $inst setOrient [free_sites_orient $y $x]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  free_sites_take $inst
}
