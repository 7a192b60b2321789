set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set reports $::env(HANDOFF_REPORTS)
source [file join [file dirname [file normalize [info script]]] port_slacks.tcl]

# LIBRARIES AND LAYOUT
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets count from the mean register clock arrival, which the constraints take from
# the built tree, so the tree is declared built before they are read.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# The loads were set after the first arrival query, and reach the timer only once the
# parasitics are read again.
read_spef $::env(HANDOFF_SPEF)

# FINDINGS OF THE SOURCE CONSTRAINTS
# The stand-alone constraints must leave exactly the same endpoints and ports unconstrained.
check_setup -verbose > $reports/setup_reference_${mode}_$corner.txt

# PORT SLACKS AGAINST THE REFERENCE PINS
write_port_slacks $reports/ports_reference_${mode}_$corner.tsv

# CLOCK ARRIVAL AT THE REGISTERS
# Early and late arrival of the rising edge at every register clock pin but the macros', and
# their midpoint, which is what the port budgets count from.
set file [open $reports/clock_${mode}_$corner.tsv w]
puts $file "clock\tregisters\tearliest\tmean\tlatest\tmidpoint_spread"
foreach clock_object [all_clocks] {
  set clock [get_full_name $clock_object]
  set count 0
  set sum 0.0
  set earliest 1e9
  set latest -1e9
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e9 || abs($late) > 1e9} {
      continue
    }
    set middle [expr {($early + $late) / 2}]
    incr count
    set sum [expr {$sum + $middle}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set low [expr {min($low, $middle)}]
    set high [expr {max($high, $middle)}]
  }
  if {$count} {
    puts $file [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $count $earliest [expr {$sum / $count}] $latest [expr {$high - $low}]]
  }
}
close $file

# RESOLVED CONSTRAINTS
# Every port delay with a reference pin becomes a plain number from the clock port. The timer
# counts a max delay from the reference pin's late arrival and a min delay from its early one,
# for inputs and outputs alike, so that arrival is added to an input delay and taken from an
# output delay.
set raw $reports/raw_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 6 $raw

proc resolved {command} {
  if {![regexp {^(set_(input|output)_delay)\s+(\S+)\s+(.*)$} $command -> name kind value rest]} {
    return [list $command]
  }
  if {![regexp {\s*-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $rest found pin]} {
    return [list $command]
  }
  set rest [string map [list $found {}] $rest]
  set sides {}
  foreach side {max min} {
    if {[regexp -- "(^|\\s)-${side}(\\s|$)" $rest]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    set number [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    set words [regsub -all -- "(^|\\s)-(max|min)(?=\\s|$)" $rest {}]
    lappend lines [format "%s %.3f -$side %s" $name $number [string trim $words]]
  }
  return $lines
}

set input [open $raw]
set output [open $::env(HANDOFF_SDC) w]
puts $output "# rpl_engine, mode $mode, corner $corner: port delays from the clock ports, resolved on the final layout"
set lines {}
set command ""
foreach line [split [read $input] \n] {
  if {[string match #* $line] && $command eq ""} {
    continue
  }
  lappend lines $line
  append command [string trimright $line \\] " "
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  set command [string trim $command]
  if {$command ne ""} {
    set written [resolved $command]
    puts $output [join [expr {$written eq [list $command] ? $lines : $written}] \n]
  }
  set lines {}
  set command ""
}
close $input
close $output
puts "Resolved [file tail $::env(HANDOFF_SDC)]"
