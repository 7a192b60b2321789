# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# OUTLINE
# The south macro row sits on the core's bottom edge in MX and R180, so its M4 pins land on
# tracks only when the core starts at 0.024 um modulo the M4 pitch (0.048 um). A margin of
# 1.08 um (four rows) does that, and a row count of 4 modulo 8 does the same for the north row.
set row_height 0.270
set site_width 0.054
set margin $::env(CORE_TO_DIE_MARGIN)
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect $::env(CORE_WIDTH_TO_HEIGHT)

# The outline is frozen with the RTL. It was derived as below from the first synthesis of the
# frozen RTL (10,220.6 um2 of cells and 26,002.9 um2 of macros at 56% and 1.25:1, run p08):
# 844 rows of 0.270 um and 5,257 sites of 0.054 um. The derivation is kept to print what the
# current netlist would give.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height_target [expr {sqrt($core_target / $aspect)}]
set rows [expr {8 * round(($height_target / $row_height - 4) / 8.0) + 4}]
set sites [expr {round($core_target / ($rows * $row_height) / $site_width)}]
puts [format "Floorplan: this netlist alone would give %d rows and %d sites" $rows $sites]

set core_width 283.878
set core_height 227.880
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: core %.3f x %.3f um (%.0f um2), width to height %.3f, core to die margin %.3f um" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}] $margin]
puts [format "Floorplan: utilisation %.1f%% of the core (cells and macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "Floorplan: DIE_AREA $::env(DIE_AREA)"
puts "Floorplan: CORE_AREA $::env(CORE_AREA)"
