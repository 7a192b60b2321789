# SPARE CLUSTERS
# Spare cells for metal-only fixes, placed as fixed cells after the macros and the grid and
# before global placement. The cluster points form a regular grid over the standard-cell area,
# with one more point at the centre of each grid square inside the dense regions, and none in
# the macro channels or the avoided regions. Gate inputs sit on the cluster's low tie and gate
# outputs stay open. The spare flops take the low tie on D, scan_en on SE and the clock port
# of their region on CLK; the scan stitch joins SI and QN.
source [file join [file dirname [info script]] free_sites.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set suffix $::env(SPARE_CELL_SUFFIX)

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inside {x y rectangles} {
  foreach rectangle $rectangles {
    lassign [lmap value $rectangle {to_dbu $value}] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# CELLS OF A CLUSTER
# Ties first, then gates and hold cells, then flops, split over two rows by width. The reg_clk
# flops come last and only in the clusters of the register port's region; every cluster keeps
# room for them.
set content {}
foreach {kind names} [list tie $::env(SPARE_TIES) gate $::env(SPARE_GATES) hold $::env(SPARE_HOLD_CELLS) \
                          flop $::env(SPARE_FLOPS) reg_flop $::env(SPARE_REG_CLK_FLOPS)] {
  foreach name $names {
    set master [$db findMaster "${name}$suffix"]
    if {$master eq "NULL"} {
      utl::error FLW 970 "Spare cell ${name}$suffix is not in the libraries"
    }
    lappend content [list $kind $master]
  }
}
set ::rows_per_cluster 2
set cluster_width 0
foreach cell $content {
  incr cluster_width [[lindex $cell 1] getWidth]
}
set cell_rows {}
set used 0
set ::row_width 0
foreach cell $content {
  set row [expr {min($::rows_per_cluster - 1, $used * $::rows_per_cluster / $cluster_width)}]
  lappend cell_rows $row
  incr used [[lindex $cell 1] getWidth]
  incr row_used($row) [[lindex $cell 1] getWidth]
  set ::row_width [expr {max($::row_width, $row_used($row))}]
}

# KEEP-OUT AREAS
# Macros with their halos, and the channel between two macros of a row that stand no further
# apart than the channel width, with its mouths, where the window buses fan out into the band.
set mouth [to_dbu $::env(SPARE_CHANNEL_MOUTH)]
set halo_x [to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [to_dbu $::env(MACRO_ROWS_HALO_Y)]
set channel [to_dbu $::env(MACRO_CHANNEL_WIDTH)]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::keep_out {}
foreach box $::macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend ::keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach other $::macro_boxes {
    lassign $other u0 v0 u1 v1
    set gap [expr {$u0 - $x1}]
    if {$gap > 0 && $gap <= $channel + 2 * $halo_x && $v0 < $y1 && $v1 > $y0} {
      lappend ::keep_out [list $x1 [expr {max($y0, $v0) - $mouth}] $u0 [expr {min($y1, $v1) + $mouth}]]
    }
  }
}
# The avoided regions keep out whole clusters, not only their grid points.
foreach rectangle $::env(SPARE_AVOID_REGIONS) {
  lappend ::keep_out [lmap value $rectangle {to_dbu $value}]
}
puts "Spares: [llength $::macro_boxes] macros, [expr {[llength $::keep_out] - [llength $::macro_boxes] - [llength $::env(SPARE_AVOID_REGIONS)]}] channels and [llength $::env(SPARE_AVOID_REGIONS)] avoided regions kept out"

proc kept_out {x0 y0 x1 y1} {
  foreach box $::keep_out {
    lassign $box u0 v0 u1 v1
    if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
      return 1
    }
  }
  return 0
}

# CLUSTER POINTS
set core [$block getCoreArea]
set pitch [to_dbu $::env(SPARE_PITCH)]
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    lappend points [list $x $y]
    set centre_x [expr {$x + $pitch / 2}]
    set centre_y [expr {$y + $pitch / 2}]
    if {[inside $centre_x $centre_y $::env(SPARE_DENSE_REGIONS)]} {
      lappend points [list $centre_x $centre_y]
    }
  }
}

# PLACES
# A point takes the nearest pair of rows, within the search distance, where both halves of
# the cluster fit clear of the keep-out areas and of the taps.
free_sites_init
set ::search [to_dbu $::env(SPARE_SEARCH)]
set ::row_ys [free_sites_row_ys]
set ::row_height [expr {[lindex $::row_ys 1] - [lindex $::row_ys 0]}]

proc cluster_fits {x y} {
  set top [expr {$y + $::rows_per_cluster * $::row_height}]
  if {[kept_out $x $y [expr {$x + $::row_width}] $top]} {
    return 0
  }
  for {set row 0} {$row < $::rows_per_cluster} {incr row} {
    if {![free_sites_open [expr {$y + $row * $::row_height}] $x $::row_width]} {
      return 0
    }
  }
  return 1
}

proc cluster_place {x y} {
  set best {}
  set best_distance -1
  foreach row_y $::row_ys {
    set rise [expr {abs($row_y - $y)}]
    if {$rise > $::search} {
      continue
    }
    set start [free_sites_snap $row_y [expr {$x - $::row_width / 2}]]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    for {set shift 0} {$shift <= $::search - $rise} {incr shift $site} {
      foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        set candidate [free_sites_snap $row_y $candidate]
        if {[cluster_fits $candidate $row_y]} {
          set distance [expr {$rise + abs($candidate + $::row_width / 2 - $x)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $candidate $row_y]
            set best_distance $distance
          }
          break
        }
      }
    }
  }
  return $best
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set plan [open $::env(SPARE_PLAN) w]
puts $plan "name\tmaster\tx\ty\torient\tcluster\tkind\tclock"
set cluster 0
set dropped 0
set protected 0
foreach point $points {
  lassign $point x y
  if {[inside $x $y $::env(SPARE_AVOID_REGIONS)]} {
    incr dropped
    continue
  }
  set place [cluster_place $x $y]
  if {[llength $place] == 0} {
    incr dropped
    continue
  }
  lassign $place cluster_x cluster_y
  set register_port [inside $x $y $::env(SPARE_REG_CLK_REGION)]
  set label [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $block "${label}_low"]
  set high [odb::dbNet_create $block "${label}_high"]

  # CELLS
  array unset serial
  array unset row_x
  set flops -1
  set reg_flops -1
  foreach cell $content row $cell_rows {
    lassign $cell kind master
    if {$kind eq "reg_flop" && !$register_port} {
      continue
    }
    set clock_port [expr {$kind eq "reg_flop" ? "reg_clk" : "core_clk"}]
    if {![info exists row_x($row)]} {
      set row_x($row) $cluster_x
    }
    set cell_x $row_x($row)
    set type [string tolower [string map [list $suffix ""] [$master getName]]]
    set index [incr serial($type)]
    set name [expr {$kind eq "flop" ? "${label}_flop_[incr flops]" : $kind eq "reg_flop" ? "${label}_reg_flop_[incr reg_flops]" : \
                    $kind eq "tie" ? "${label}_$type" : "${label}_${type}_[expr {$index - 1}]"}]
    set inst [odb::dbInst_create $block $master $name]
    set cell_y [expr {$cluster_y + $row * $::row_height}]
    free_sites_place $inst $cell_x $cell_y
    incr row_x($row) [$master getWidth]

    # CONNECTIONS
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set input [expr {[$mterm getIoType] eq "INPUT"}]
      if {$kind eq "tie" && !$input} {
        $iterm connect [expr {[string match tielo* $type] ? $low : $high}]
      } elseif {$kind in {flop reg_flop} && $pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock_port] getNet]
      } elseif {$kind in {flop reg_flop} && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$kind in {flop reg_flop} && $pin eq "SI"} {
        continue
      } elseif {$input} {
        $iterm connect $low
      }
    }
    lassign [$inst getLocation] location_x location_y
    puts $plan [join [list $name [$master getName] $location_x $location_y [$inst getOrient] $label $kind \
      [expr {$kind in {flop reg_flop} ? $clock_port : "-"}]] "\t"]
  }
  incr cluster
}
close $plan

# SUPPLIES AND PROTECTION
# Supplies are joined before any spare is protected, since a protected cell takes no new
# connection. Gates, ties and hold cells are protected now, the flops after the last scan
# stitch.
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  $inst setDoNotTouch 1
  incr protected
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "Spares: %d clusters of %d cells (%.2f um wide in %d rows), %d points dropped, %d cells protected" \
  $cluster [llength $content] [expr {double($cluster_width) / $dbu}] $::rows_per_cluster $dropped $protected]
