# SRAM CLOCK PINS
# The builder balances the input of each SRAM's own clock buffer with the register pins, then
# roots a tree of one more buffer on the net behind it. That second buffer put the SRAM clock
# 35 ps behind the bypass registers that write it, at the fast corner, so it is taken out and
# the SRAM pin hangs on its own buffer again.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set removed 0
foreach inst $macros {
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  set root [[$net getFirstOutput] getInst]
  if {![string match clkbuf_* [$root getName]]} {
    continue
  }
  set root_input NULL
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set root_input [$iterm getNet]
    }
  }
  set own [[$root_input getFirstOutput] getInst]
  if {![string match sram_clock_buffer_* [$own getName]] || [llength [$root_input getITerms]] != 2} {
    continue
  }
  $clock_pin disconnect
  odb::dbInst_destroy $root
  odb::dbNet_destroy $net
  $clock_pin connect $root_input
  incr removed
}
puts "Clock tree: $removed SRAM clock pins moved back onto their own buffers"

# SCAN ORDER BY LEAF BUFFER
# Inside a clock gate's branch the leaf buffers differ by up to 30 ps at the fast corner, which
# hold repair pads at each scan input that follows a flop of another leaf. The chains are
# stitched again with each branch ordered by leaf, before any hold cell is placed.
set scan_stage tree
source $::env(SCAN_STITCH_TCL)

# PORT BUDGETS
# The SDC is read again now that the tree stands, so that port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  source $sdc
}
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup first with the usual cells, then hold, which may also use the delay cells that the rest
# of the flow leaves out, then setup again for what the hold cells cost.
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# SPARE FLOPS
# Protected once the last stitch and its hold repair are done, since a protected flop takes
# no scan or clock connection. Every spare scan input must meet hold here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
source [file join [file dirname [info script]] spare_check.tcl]
check_spare_hold tree
check_spares "tree repair"
