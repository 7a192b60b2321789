# CLOCK WIRE ESTIMATE
# The platform takes clock wires at 51 ohm/um. The tree is routed on M4 and above, so it is
# estimated with M5's values (19 ohm/um), which keeps the builder from adding levels.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# SRAM CLOCK BUFFERS
# Left on the clock net, the SRAM clock pins would get a tree of their own, clocked well ahead
# of the flops, and hold repair at the SRAM inputs would grow. Behind a buffer of its own, each
# SRAM is a sink of the register tree, which balances it with the flops. Taking the pins off
# before the tree and tapping the tree for them afterwards left them 60 to 130 ps late, since
# the nets that the port reaches without a clock gate run far from the macro rows.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set box [$clock_pin getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set buffered [odb::dbNet_create $block "sram_clock_$index"]
  $buffered setSigType CLOCK
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $clock_pin disconnect
  $clock_pin connect $buffered
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $clock_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $buffered
    }
  }
  incr index
}
global_connect
detailed_placement
puts "Clock tree: $index SRAM clock pins behind buffers of their own"
