# laypnr's routers choose a net's layers by its slack and leave the guides' layers, so the long
# nets of the metal-only change are held to their layers by laypnr's own command.
proc eco_keep_layers {names layers} {
  if {[llength $names] == 0} {
    return
  }
  set_net_routing -layers [join $layers -] [get_nets $names]
  puts "ECO: [llength $names] nets held to [join $layers -]"
}
