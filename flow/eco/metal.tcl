source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# START COPY
# The loaded database is written out before any change, for a comparison with the 2.1 DEF, whose
# digest the stage has checked.
write_def $::env(ECO_START_COPY)
set dbu [$block getDefUnits]

# PLAN
# Each row names a spare with its pins' nets, or a pin that moves to another net. A net is the
# one on INSTANCE/PIN in the start layout, else a new net of that name.
set spares {}
set moves {}
set file [open $::env(ECO_PLAN)]
gets $file header
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] kind cluster name master pins function
  set connections {}
  foreach item [split $pins " "] {
    set split_at [string first "=" $item]
    lappend connections [string range $item 0 [expr {$split_at - 1}]] [string range $item [expr {$split_at + 1}] end]
  }
  switch -- $kind {
    spare {lappend spares [list $cluster $name $master $connections]}
    move {lappend moves [list $name $connections]}
    default {utl::error FLW 970 "ECO: unknown plan row '$kind'"}
  }
}
close $file

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "ECO: no instance $name in the start layout"
  }
  return $inst
}

# Every reference is resolved on the start layout, before any change.
set resolved [dict create]
set new_names {}
proc resolve {reference} {
  if {[dict exists $::resolved $reference]} {
    return
  }
  set split_at [string last "/" $reference]
  if {$split_at < 0} {
    dict set ::resolved $reference new
    lappend ::new_names $reference
    return
  }
  set inst [find_inst [string range $reference 0 [expr {$split_at - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$split_at + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 972 "ECO: $reference has no net in the start layout"
  }
  dict set ::resolved $reference [$iterm getNet]
}

foreach spare $spares {
  lassign $spare cluster name master connections
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 973 "ECO: $name is [[$inst getMaster] getName], the plan says $master"
  }
  foreach {pin reference} $connections {
    resolve $reference
  }
}
foreach move $moves {
  lassign $move name connections
  find_inst $name
  resolve [lindex $connections 1]
}

# START RECORD
# Every cell's master, place and orientation, to show at the end that none changed.
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set file [open $::env(ECO_CELL_RECORD) w]
dict for {name record} [cell_record] {
  puts $file [list $name {*}$record]
}
close $file

# GLOBAL ROUTE SETTINGS
# As the flow's global route: the platform's layer adjustments and routing layers.
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# CONNECTIONS
# Protection is lifted only on the spares used and on the nets that their pins leave or join,
# and put back on the spares once they are connected.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
foreach name $new_names {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 974 "ECO: net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  dict set resolved $name $net
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

set used_spares {}
foreach spare $spares {
  lassign $spare cluster name master connections
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 975 "ECO: $name has no pin $pin"
    }
    rewire $iterm [dict get $resolved $reference]
  }
  lappend used_spares $inst
}
foreach move $moves {
  lassign $move name connections
  lassign $connections pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 976 "ECO: $name/$pin is not connected in the start layout"
  }
  rewire $iterm [dict get $resolved $reference]
}
foreach inst $used_spares {
  $inst setDoNotTouch 1
}
puts [format "ECO: %d spares connected, %d pins moved, %d new nets, %d nets touched" [llength $used_spares] \
  [llength $moves] [llength $new_names] [dict size $touched]]

# LONG NETS
# A new net whose pins span more than ECO_LONG_NET_UM runs on ECO_LONG_LAYERS, one layer for each
# direction: its global route is kept in shape, each guide is moved to the layer of its direction,
# and each cell pin of the net gets guides on every layer between its own and the upper one. The
# nets that the change taps keep their layers, since their new branches end at a spare beside them.
set long_layers [dict create]
foreach layer_name $::env(ECO_LONG_LAYERS) {
  set layer [$tech findLayer $layer_name]
  dict set long_layers [$layer getDirection] $layer
}
set gcell_grid [$block getGCellGrid]
proc gcell_box {x y} {
  set xs [$::gcell_grid getGridX]
  set ys [$::gcell_grid getGridY]
  set x0 [lindex $xs 0]
  foreach gx $xs {
    if {$gx <= $x} {set x0 $gx}
  }
  set x1 [lindex [[ord::get_db_block] getDieArea] 2]
  foreach gx [lreverse $xs] {
    if {$gx > $x} {set x1 $gx}
  }
  set y0 [lindex $ys 0]
  foreach gy $ys {
    if {$gy <= $y} {set y0 $gy}
  }
  set y1 [lindex [[ord::get_db_block] getDieArea] 3]
  foreach gy [lreverse $ys] {
    if {$gy > $y} {set y1 $gy}
  }
  return [list $x0 $y0 $x1 $y1]
}

set long_nets {}
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set routing_layers {}
for {set level 1} {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  lappend routing_layers [$tech findRoutingLayer $level]
}
foreach name $new_names {
  set net [dict get $resolved $name]
  if {[llength [$net getITerms]] < 2} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
  if {$span >= $::env(ECO_LONG_NET_UM)} {
    lappend long_nets $net
  }
}

# A router that chooses layers by slack is held to the long nets' layers by the hook, where the
# flow has one for it.
if {[info exists ::env(ECO_ROUTING_HOOK)] && $::env(ECO_ROUTING_HOOK) ne ""} {
  source $::env(ECO_ROUTING_HOOK)
  eco_keep_layers [lmap net $long_nets {$net getName}] $::env(ECO_LONG_LAYERS)
}

# Every touched net loses its wires and is routed again.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Each guide of a long net is moved to the layer of its direction.
foreach net $long_nets {
  set guides {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set rect [$guide getBox]
    set width [expr {[$rect xMax] - [$rect xMin]}]
    set height [expr {[$rect yMax] - [$rect yMin]}]
    if {$width > $height} {
      set layer [dict get $long_layers HORIZONTAL]
    } elseif {$height > $width} {
      set layer [dict get $long_layers VERTICAL]
    } elseif {[$layer getRoutingLevel] >= $min_level} {
      set layer [dict get $long_layers [$layer getDirection]]
    }
    lappend guides [list $layer $layer 0 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  set top_level [tcl::mathfunc::max [[dict get $long_layers HORIZONTAL] getRoutingLevel] \
    [[dict get $long_layers VERTICAL] getRoutingLevel]]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 977 "ECO: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach layer $routing_layers {
      set level [$layer getRoutingLevel]
      if {$level < $top_level} {
        lappend guides [list $layer [$tech findRoutingLayer [expr {$level + 1}]] 1 {*}[gcell_box $x $y]]
      } elseif {$level == $top_level} {
        lappend guides [list $layer $layer 1 {*}[gcell_box $x $y]]
      }
    }
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer at_pin x0 y0 x1 y1
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $created setIsConnectedToTerm $at_pin
  }
}
set file [open $::env(ECO_TOUCHED) w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $::env(ECO_LONG) w]
puts $file [join [lsort [lmap net $long_nets {$net getName}]] "\n"]
close $file
puts "ECO: [llength $long_nets] long nets on $::env(ECO_LONG_LAYERS): [lsort [lmap net $long_nets {$net getName}]]"

# The detailed router of this session would take the global router's own routes, so the
# database is written here and routed in a session of its own, which reads the guides.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_GUIDED_DB)
