# PLACED LAYOUT PICTURE
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins; the rails and straps would hide the placement.
set options {}
foreach {control visible} {
  {Layers/*} true
  {Instances/*} true
  {Instances/StdCells/*} true
  {Nets/Power} false
  {Nets/Ground} false
  {Instances/Physical/*} false
  {Tracks/*} false
  {Misc/Scale bar} true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
