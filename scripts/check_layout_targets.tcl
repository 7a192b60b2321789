# Holds the final layout to the specification's targets that sign-off does not measure. Run with
# OpenROAD from the project root; FINAL_DEF, PLATFORM_DIR and SIGNOFF_CONFIG may point elsewhere.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set final_def [setting FINAL_DEF build/pnr/final.def]
set platform [setting PLATFORM_DIR build/platform/asap7_m7]
set config_file [setting SIGNOFF_CONFIG signoff/common.toml]
set failures 0

proc verdict {ok item detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# TARGETS
set least_utilisation 56.0  ;# starting utilisation, kept high for die cost
set most_slvt 28.0          ;# percent of cells
set most_track_share 25.0   ;# percent of the M6 and M7 tracks under straps
set most_feed_pitch 30.0    ;# um between M7 feed points

# LAYOUT
foreach file [list $final_def $config_file] {
  if {![file readable $file]} {
    verdict 0 inputs "$file missing"
    exit 1
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $final_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# UTILISATION AND SLVT SHARE
# Cells, taps and macros over the core; fill and decap left out. The SLVT share counts the cells
# with logic, taps and fill aside.
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict [expr {$utilisation >= $least_utilisation}] utilisation \
  [format "%.1f%% of the core (%.1f um2 of %.1f um2), at least %.0f%%" $utilisation \
  [expr {$area / $dbu / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}] $least_utilisation]
set share [expr {100.0 * $slvt / max(1, $cells)}]
verdict [expr {$cells > 0 && $share <= $most_slvt}] slvt \
  [format "%d of %d cells (%.1f%%), at most %.0f%%" $slvt $cells $share $most_slvt]

# STRAP TRACKS ON M6 AND M7
# A track is taken where a minimum-width wire on it would come closer to a strap than the
# layer's spacing to a wide wire (72 nm).
proc straps {layer_name} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend found [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $found
}

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
  set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
  set reach [expr {[$layer getWidth] / 2 + round(0.072 * $dbu)}]
  set spans {}
  foreach strap [straps $layer_name] {
    lassign $strap net x0 y0 x1 y1
    lappend spans [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}]
  }
  set taken 0
  set total 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      if {$track > [lindex $span 0] - $reach && $track < [lindex $span 1] + $reach} {
        incr taken
        break
      }
    }
  }
  set share [expr {100.0 * $taken / max(1, $total)}]
  verdict [expr {$total > 0 && [llength $spans] > 0 && $share <= $most_track_share}] "tracks $layer_name" \
    [format "straps take %d of %d tracks (%.1f%%), at most %.0f%%" $taken $total $share $most_track_share]
}

# M7 FEED POINTS
# The power sources of the sign-off settings: each on an M7 strap of its net, and the points of
# each net no further apart than the pitch, along and across the straps, edges included.
set file [open $config_file]
set text [read $file]
close $file
set m7_straps [straps M7]
foreach net_name {VDD VSS} {
  set points {}
  if {[regexp -indices -line "^sources\\.$net_name\\s*=\\s*\\\[" $text found]} {
    set depth 0
    for {set end [lindex $found 1]} {$end < [string length $text]} {incr end} {
      switch -- [string index $text $end] {
        "\[" {incr depth}
        "\]" {if {[incr depth -1] == 0} break}
      }
    }
    set list [string range $text [lindex $found 1] $end]
    foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
      lappend points [list $layer $x $y]
    }
  }
  set off_strap 0
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set on 0
    foreach strap $m7_straps {
      lassign $strap net x0 y0 x1 y1
      if {$net eq $net_name && $layer eq "M7" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on 1
        break
      }
    }
    if {!$on} {
      incr off_strap
    }
    lappend xs $x
    lappend ys $y
  }
  set widest 0.0
  foreach {values low high} [list $xs [$core xMin] [$core xMax] $ys [$core yMin] [$core yMax]] {
    set values [lsort -integer -unique $values]
    if {![llength $values]} {
      set widest inf
      continue
    }
    # half a pitch is allowed between the core edge and the first point
    set widest [expr {max($widest, 2.0 * ([lindex $values 0] - $low) / $dbu, 2.0 * ($high - [lindex $values end]) / $dbu)}]
    foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
      set widest [expr {max($widest, double($b - $a) / $dbu)}]
    }
  }
  verdict [expr {[llength $points] > 0 && $off_strap == 0 && $widest <= $most_feed_pitch}] "feed points $net_name" \
    [format "%d points, %d off the %s M7 straps, widest pitch %.1f um, at most %.0f um" \
    [llength $points] $off_strap $net_name $widest $most_feed_pitch]
}

# HOLD CELLS AT THE SRAM INPUTS
# A figure, not a target: cells that hold repair added (named hold*) on the way into SRAM pins.
set counted {}
set nets 0
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    incr pins
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr nets
    }
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      dict set counted [[$driver getInst] getName] 1
      set next NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [[$input getNet] getFirstOutput]
        }
      }
      set driver $next
    }
  }
}
puts [format "figure sram_input_hold_cells %d (driving %d of the %d SRAM input pins)" [dict size $counted] $nets $pins]

puts [expr {$failures ? "Layout targets: FAIL ($failures)" : "Layout targets: PASS"}]
exit [expr {$failures ? 1 : 0}]
