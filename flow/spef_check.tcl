# PARASITICS COVER
# A net that a parasitics file leaves out would keep the router's extraction, so the file must
# name every routed signal net of the layout. Names are compared without escapes.
proc check_spef_nets {spef label} {
  set names [dict create]
  set map [dict create]
  foreach line [split [exec grep -E {^\*([0-9]+ |D_NET )} $spef] "\n"] {
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set name [expr {[dict exists $map $id] ? [dict get $map $id] : $id}]
      dict set names [string map {\\ ""} $name] 1
    } elseif {[regexp {^(\*[0-9]+) (\S+)} $line -> id name]} {
      dict set map $id $name
    }
  }
  set routed 0
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr routed
    if {![dict exists $names [string map {\\ ""} [$net getName]]]} {
      lappend missing [$net getName]
    }
  }
  puts "Closure: $label parasitics name [dict size $names] nets, [expr {$routed - [llength $missing]}] of $routed\
    routed nets [lrange $missing 0 4]"
  if {[llength $missing] || $routed == 0} {
    utl::error FLW 968 "Closure: $spef leaves out [llength $missing] of $routed routed nets"
  }
}
