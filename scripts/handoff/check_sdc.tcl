set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set failures {}
source [file join [file dirname [file normalize [info script]]] .. .. flow handoff port_slacks.tcl]

# LIBRARIES
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# NETLIST, PARASITICS AND CONSTRAINTS
# Everything from here on is read with its messages caught, and any warning or error fails the
# check: an object that matches nothing, a command that the timer does not know, a net that the
# parasitics do not find.
sta::redirect_string_begin
set status [catch {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $sdc
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  lappend failures "read: $message"
}
foreach line [split $messages \n] {
  if {[regexp -nocase {^\s*(\[)?(warning|error)} $line]} {
    lappend failures "read: [string trim $line]"
  }
}

# PLAIN NUMBERS
set file [open $sdc]
set text [read $file]
close $file
foreach {word pattern} {
  -reference_pin {-reference_pin}
  source {(^|\n)\s*source\s}
  at_mean_arrival {at_mean_arrival}
  mean_clock_arrival {mean_clock_arrival}
  ::env {::env}
} {
  if {[regexp -- $pattern $text]} {
    lappend failures "$word in [file tail $sdc]"
  }
}
foreach kind {input output} {
  if {![regexp "set_${kind}_delay" $text]} {
    lappend failures "no set_${kind}_delay in [file tail $sdc]"
  }
}

# CONSTRAINED PATHS
# check_setup lists unconstrained endpoints, ports without delays, loops and clocks without a
# period. Its findings must be exactly those of the source constraints on the layout. In the
# functional mode these are the chain heads' scan inputs, which scan_in reaches only through a
# false path.
proc finding_lines {path} {
  set file [open $path]
  set lines [split [string map {\\ {}} [read $file]] \n]
  close $file
  return [lsort -unique [lmap line $lines { string trim $line }]]
}

if {!$status} {
  set findings $::env(HANDOFF_REPORTS)/setup_flat_${mode}_$corner.txt
  check_setup -verbose > $findings
  set reference $::env(HANDOFF_SETUP_REFERENCE)
  if {![file exists $reference]} {
    lappend failures "no findings of the source constraints in $reference"
  } elseif {[finding_lines $findings] ne [finding_lines $reference]} {
    lappend failures "check_setup differs from the source constraints: [file tail $findings] against [file tail $reference]"
  }
}

# PORT SLACKS
if {!$status} {
  write_port_slacks $::env(HANDOFF_REPORTS)/ports_flat_${mode}_$corner.tsv
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "SDC check FAIL: [file tail $sdc], [llength $failures] problems"
  exit 1
}
puts "SDC check PASS: [file tail $sdc] reads cleanly with the netlist and parasitics at $corner"
exit 0
