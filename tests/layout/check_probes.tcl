# Each probe spoils one thing on the placed database and expects the flow's own check to fail.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] ../../flow/port_check.tcl]
source [file join [file dirname [info script]] ../../flow/spare_check.tcl]
set missed 0

proc probe {label script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "Probe: $label, the check failed as it should ($message)"
  } else {
    puts "Probe: $label, the check passed: MISSED"
    incr ::missed
  }
}

# The unspoilt database passes both checks.
check_port_buffers probe
check_spares probe

# INPUT BUFFERS
# A fixed cell is released, moved and fixed again, so that only its place is wrong.
proc shift {inst dx} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus FIRM
}

set buffer [$block findInst input_buffer_lr3_data_5]
shift $buffer 20000
probe "lr3_data[5] buffer moved 20 um along the edge" {check_port_buffers probe}

# The same move written into a copy of the plan too, so that only the place rule can see it.
set plan $::env(INPUT_BUFFER_PLAN)
set moved_plan [file join [file dirname $::env(PROBE_DB)] input_buffers_moved.tsv]
set in [open $plan]
set out [open $moved_plan w]
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq {lr3_data[5]}} {
    lset fields 3 [expr {[lindex $fields 3] + 20000}]
  }
  puts $out [join $fields "\t"]
}
close $in
close $out
set ::env(INPUT_BUFFER_PLAN) $moved_plan
probe "lr3_data[5] buffer and its plan moved 20 um along the edge" {check_port_buffers probe}
set ::env(INPUT_BUFFER_PLAN) $plan
shift $buffer -20000

set port_net [[$block findBTerm {lr3_data[5]}] getNet]
set driven [[$buffer findITerm Y] getNet]
foreach iterm [$driven getITerms] {
  if {[$iterm isInputSignal]} {
    set load $iterm
    break
  }
}
$port_net setDoNotTouch 0
$load disconnect
$load connect $port_net
$port_net setDoNotTouch 1
probe "lr3_data[5] port joined to [[$load getInst] getName] beside its buffer" {check_port_buffers probe}
$port_net setDoNotTouch 0
$load disconnect
$load connect $driven
$port_net setDoNotTouch 1

set unread [[$block findBTerm {reg_wdata[20]}] getNet]
if {$unread eq "NULL"} {
  set unread [odb::dbNet_create $block probe_unread]
  [$block findBTerm {reg_wdata[20]}] connect $unread
}
$load disconnect
$load connect $unread
probe "unread reg_wdata[20] joined to logic" {check_port_buffers probe}
$load disconnect
$load connect $driven

# SPARES
set spare [$block findInst spare_05_nand2x1_0]
shift $spare 540
probe "spare_05_nand2x1_0 moved" {check_spares probe}
$spare setDoNotTouch 0
[$block findNet spare_05_low] setDoNotTouch 0
odb::dbInst_destroy $spare
[$block findNet spare_05_low] setDoNotTouch 1
probe "spare_05_nand2x1_0 removed" {check_spares probe}
set spare [$block findInst spare_06_bufx2_0]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
$spare setDoNotTouch 1
probe "spare_06_bufx2_0 resized" {check_spares probe}

puts "Probe: $missed checks missed a fault"
if {$missed} {
  exit 1
}
