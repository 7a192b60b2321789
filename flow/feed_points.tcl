# STRAP SHARE OF M6 AND M7
# A track counts as taken when a minimum-width wire on it would come closer to a strap than the
# layer's spacing to a wide wire.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc layer_straps {layer_name} {
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend straps [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $straps
}

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
  set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
  set reach [expr {[$layer getWidth] / 2 + 0.072 * $dbu}]
  set taken 0
  set total 0
  set straps [layer_straps $layer_name]
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach strap $straps {
      lassign $strap net x0 y0 x1 y1
      set strap_low [expr {$horizontal ? $y0 : $x0}]
      set strap_high [expr {$horizontal ? $y1 : $x1}]
      if {$track > $strap_low - $reach && $track < $strap_high + $reach} {
        incr taken
        break
      }
    }
  }
  set share [expr {100.0 * $taken / $total}]
  puts [format "Power grid: %s straps take %d of %d tracks (%.1f%%)" $layer_name $taken $total $share]
  if {$share > $::env(PDN_MAX_TRACK_SHARE)} {
    utl::error FLW 920 "$layer_name straps take more than $::env(PDN_MAX_TRACK_SHARE)% of the tracks"
  }
}

# FEED POINTS
# Every second M7 strap of each net, and along the straps as many evenly spaced points as keep
# them no more than 30 um apart, half a pitch in from the core edges.
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set rows [expr {int(ceil($core_height / $::env(PDN_FEED_MAX_PITCH)))}]
set row_pitch [expr {$core_height / $rows}]
set step [expr {int($::env(PDN_FEED_MAX_PITCH) / $::env(PDN_M7_PITCH))}]
set file [open $::env(PNR_FEED_POINTS) w]
puts $file "net\tlayer\tx_um\ty_um"
set points 0
foreach net_name {VDD VSS} {
  set columns {}
  foreach strap [layer_straps M7] {
    lassign $strap net x0 y0 x1 y1
    if {$net eq $net_name} {
      lappend columns [expr {($x0 + $x1) / 2.0 / $dbu}]
    }
  }
  set columns [lsort -real -unique $columns]
  for {set column 0} {$column < [llength $columns]} {incr column $step} {
    for {set row 0} {$row < $rows} {incr row} {
      puts $file [format "%s\tM7\t%.3f\t%.3f" $net_name [lindex $columns $column] \
        [expr {$core_ly + ($row + 0.5) * $row_pitch}]]
      incr points
    }
  }
}
close $file
puts [format "Power grid: %d feed points, %.1f um apart across the straps and %.1f um along them, in %s" \
  $points [expr {$step * $::env(PDN_M7_PITCH)}] $row_pitch $::env(PNR_FEED_POINTS)]

# GRID CONNECTED
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
