set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set top $::env(HANDOFF_TOP)
set reports $::env(HANDOFF_REPORTS)
source [file join [file dirname [file normalize [info script]]] .. .. flow handoff port_slacks.tcl]

# ABSTRACT AND TIMING MODEL
# The kit's buffers come along for the driving cell that the budgets name.
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(HANDOFF_CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_LIB)

# CHIP NETLIST
# One instance of the block with every signal pin of the abstract on a chip port of the same
# name, as the chip's netlist would hold it.
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "Read-back FAIL: no $top in [file tail $::env(HANDOFF_LEF)]"
  exit 1
}
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
}

set netlist $reports/chip_$corner.v
set file [open $netlist w]
puts $file "module ${top}_chip ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $netlist
link_design ${top}_chip

# PINS OF THE ABSTRACT AND THE MODEL
set lef_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set model_pins {}
foreach pin [get_pins u_block/*] {
  lappend model_pins [string range [get_full_name $pin] [string length u_block/] end]
}
set missing {}
foreach pin [lsort $model_pins] {
  if {$pin ni $lef_pins} {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  puts "Read-back FAIL: pins of the timing model without a pin in the abstract: [lrange $missing 0 9]"
  exit 1
}

# INTERFACE BUDGETS
# The chip's own top is current here, and the macros whose derates the hand-off SDC names are
# inside the model, so those lines are left out. The 5% derates stay: the model's clock to output
# arcs are written without them, while its setup and hold arcs already hold them.
set sdc $reports/chip_${mode}_$corner.sdc
set input [open $::env(HANDOFF_SDC)]
set output [open $sdc w]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*current_design\s|get_lib_cells} $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $sdc

# PORT SLACKS
write_port_slacks $reports/ports_model_${mode}_$corner.tsv
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts "Read-back done: $top at $corner in mode $mode"
