# PORT BUFFERS
# Sign-off wants a buffer between every signal port and the logic behind it. A port net may
# reach buffers, inverters and delay cells only, or be driven by a tie cell; the clock ports
# are left to the tree. Any other cell fails the stage.
proc check_port_buffers {stage} {
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk reg_clk}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|HB[0-9])} $master] && !([regexp {^TIE} $master] && [$iterm isOutputSignal])} {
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
