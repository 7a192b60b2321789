# PORTS BY INTERFACE AND EDGE
# West and east edges take the horizontal layers (M4, or M6 over the ROB macros at the east
# end), north and south the vertical ones (M5, and M7 in turn with M5 for the lane and scan
# ports, which cross the macro rows). Each pin keeps off the power straps of its layer, so its
# wire enters the core on a free track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core_ux [expr {double([[$block getCoreArea] xMax]) / $dbu}]

# macro columns: the west end of the macro rows and the band beside the ROB macros
set rows_west $core_ux
set band_ly 0.0
set band_uy $die_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set rows_west [expr {min($rows_west, double([$box xMin]) / $dbu)}]
  if {[regexp {u_cmt_win} [$inst getName]]} {
    set band_ly [expr {max($band_ly, double([$box yMax]) / $dbu)}]
  }
  if {[regexp {u_pre_win} [$inst getName]]} {
    set band_uy [expr {min($band_uy, double([$box yMin]) / $dbu)}]
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^($pattern)$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Positions already taken by power straps on a layer, as intervals across the edge.
proc strap_intervals {layer_name vertical} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$vertical} {
          lappend intervals [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}]]
        } else {
          lappend intervals [list [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
      }
    }
  }
  return $intervals
}

# Spreads ports evenly over an edge segment, cycling through the layers, on tracks clear of
# the straps (one pitch of clearance each side).
proc spread_ports {ports edge from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical [expr {$edge eq "north" || $edge eq "south"}]
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set offset [expr {double([lindex $tracks 0]) / $dbu}]
    set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    if {![info exists ::strap_cache($layer_name)]} {
      set ::strap_cache($layer_name) [strap_intervals $layer_name $vertical]
    }
    set blocked $::strap_cache($layer_name)
    set target [expr {$from + ($index + 0.5) * $step}]
    set track [expr {round(($target - $offset) / $pitch)}]
    for {set tries 0} {$tries < 200} {incr tries} {
      set candidate [expr {$offset + ($track + (($tries % 2) ? -1 : 1) * (($tries + 1) / 2)) * $pitch}]
      set clear 1
      foreach interval $blocked {
        lassign $interval low high
        if {$candidate > $low - 2 * $pitch && $candidate < $high + 2 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear && ![info exists ::pin_taken($layer_name,$edge,[format %.3f $candidate])]} {
        break
      }
    }
    set ::pin_taken($layer_name,$edge,[format %.3f $candidate]) 1
    switch $edge {
      north {set location [list $candidate [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $candidate [expr {double([$die yMin]) / $dbu}]]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $candidate]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $candidate]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# PARSER DESCRIPTORS, WEST
spread_ports [ports_matching {pd_valid|pd_ready|pd_data\[\d+\]}] west 20.0 [expr {$die_uy - 20.0}] {M4}

# DISPATCH, NORTH ABOVE THE WEST END
spread_ports [ports_matching {dsp_valid|dsp_ready|dsp_data\[\d+\]}] north 4.0 [expr {$rows_west - 4.0}] {M5}

# LANE RESULTS, NORTH OVER THE MACRO ROW
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lanes {*}[ports_matching "lr${lane}_valid|lr${lane}_data\\\[\\d+\\\]"]
}
spread_ports $lanes north $rows_west [expr {$die_ux - 2.0}] {M5 M7}

# COMMIT DESCRIPTORS, EAST BESIDE THE ROB MACROS
spread_ports [ports_matching {cd_valid|cd_ready|cd_data\[\d+\]}] east $band_ly $band_uy {M6}

# REGISTER PORT AND ITS SCAN CHAIN, SOUTH-WEST CORNER
set register_ports [ports_matching {reg_req|reg_write|reg_addr\[\d+\]|reg_wdata\[\d+\]|reg_ack|reg_rdata\[\d+\]}]
set register_chain $::env(SCAN_SEPARATE_CHAIN)
lappend register_ports "scan_in\[$register_chain\]" "scan_out\[$register_chain\]"
spread_ports $register_ports south 2.0 [expr {$rows_west - 12.0}] {M5}

# CLOCKS, RESETS AND TEST, SOUTH
spread_ports [ports_matching {reg_clk|reg_rst_n|core_rst_n|core_clk|test_mode|scan_en}] south \
  [expr {$rows_west - 12.0}] [expr {$rows_west - 2.0}] {M5}

# OTHER SCAN PORTS, SOUTH, PAIRED AND SPREAD OVER THE MACRO ROW
set scan_ports {}
foreach port [ports_matching {scan_in\[\d+\]}] {
  regexp {\[(\d+)\]} $port -> bit
  if {$bit != $register_chain} {
    lappend scan_ports $port "scan_out\[$bit\]"
  }
}
spread_ports $scan_ports south $rows_west [expr {$die_ux - 2.0}] {M5 M7}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 910 "Port [$bterm getName] has no pin"
  }
}
