# MACRO ROWS
# North row: pre-check copy, flush with the north core edge, bank 0 in MY and bank 1 in R0.
# South row: commit copy, flush with the south core edge, bank 0 in R180 and bank 1 in MX.
# Each pair faces one channel, and the read pins (bottom of the macro in R0) face the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set channel $::env(MACRO_CHANNEL_WIDTH)
set pair_gap $::env(MACRO_PAIR_GAP)

proc bank_of {name} {
  regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
  return $bank
}

proc slice_of {name} {
  regexp {g_slice\\?\[(\d+)\\?\]} $name -> slice
  return $slice
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# pair (row column) -> instances by bank; column 0 is the top pair, 1 to 4 the slices
set pairs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock] || ![regexp {u_(pre|cmt)_(win|top)} $name -> copy kind]} {
    continue
  }
  set row [expr {$copy eq "pre" ? "north" : "south"}]
  set column [expr {$kind eq "top" ? 0 : [slice_of $name] + 1}]
  dict set pairs "$row $column" [bank_of $name] $inst
}
if {[dict size $pairs] != 10} {
  utl::error FLW 901 "Expected 10 macro pairs in the window store, found [dict size $pairs]"
}

set macro_width [microns [[[dict get $pairs "north 1" 0] getMaster] getWidth]]
set pair_width [expr {2 * $macro_width + $channel}]
# The rows end flush with the east core edge, so the west end takes whatever the outline leaves.
set row_start [expr {$core_ux - 5 * $pair_width - 4 * $pair_gap}]
puts [format "Macros: rows start %.3f um from the west core edge, pair %.3f um, channel %.3f um" \
  [expr {$row_start - $core_lx}] $pair_width $channel]

dict for {key banks} $pairs {
  lassign $key row column
  set x_west [expr {$row_start + $column * ($pair_width + $pair_gap)}]
  set x_east [expr {$x_west + $macro_width + $channel}]
  foreach bank {0 1} {
    set inst [dict get $banks $bank]
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$bank == 0 ? $x_west : $x_east}]
    if {$row eq "north"} {
      set y [expr {$core_uy - $height}]
      set orient [expr {$bank == 0 ? "MY" : "R0"}]
    } else {
      set y $core_ly
      set orient [expr {$bank == 0 ? "R180" : "MX"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}

# ROB DESCRIPTORS
# Stacked at the east end of the band with their pins facing west, the high half on top. The
# halves stand both halos apart: abutted, the high half's lowest pin (48 nm above its edge)
# could not be reached on M4 without breaking the spacing to the low half's obstruction.
set band_ly [expr {$core_ly + [microns [[[dict get $pairs "south 1" 0] getMaster] getHeight]]}]
set band_uy [expr {$core_uy - [microns [[[dict get $pairs "north 1" 0] getMaster] getHeight]]}]
set descriptors [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_desc_(lo|hi)} [$inst getName] -> half]} {
    dict set descriptors $half $inst
  }
}
set height [microns [[[dict get $descriptors hi] getMaster] getHeight]]
set width [microns [[[dict get $descriptors hi] getMaster] getWidth]]
# whole M4 pitches, so that the low half's pins stay on the tracks
set m4_pitch [microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set stack_gap [expr {ceil(2 * $::env(MACRO_ROWS_HALO_Y) / $m4_pitch) * $m4_pitch}]
if {$band_uy - $band_ly < 2 * $height + $stack_gap + 2 * $::env(MACRO_ROWS_HALO_Y)} {
  utl::error FLW 902 "The band between the macro rows is too low for the ROB descriptor macros"
}
set x [expr {$core_ux - $width}]
place_macro -macro_name [[dict get $descriptors hi] getName] \
  -location [list $x [expr {($band_ly + $band_uy) / 2}]] -orientation R0
set y_hi [microns [lindex [[dict get $descriptors hi] getLocation] 1]]
place_macro -macro_name [[dict get $descriptors lo] getName] \
  -location [list $x [expr {$y_hi - $height - $stack_gap}]] -orientation R0

# LOCK AND REPORT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "Macros: %-55s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
  }
}
