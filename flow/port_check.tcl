# PORT BUFFERS
# Sign-off wants a buffer between every port and the logic behind it. Buffers, inverters,
# delay cells, ties, flops and clock gates may sit on a port net; any other cell fails the stage.
proc check_port_buffers {stage} {
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|HB[0-9]|TIE|DFF|SDF|ICG)} $master] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend bare "[$port getName] ($master)"
        break
      }
    }
  }
  puts "Ports: $stage, [llength $bare] ports reach logic without a buffer [lrange $bare 0 9]"
  if {[llength $bare]} {
    utl::error FLW 967 "$stage: ports without a buffer"
  }
}
