lassign $argv source target

# The flow's constraints leave scan_en and test_mode free and time the scan ports, so the model
# carries the arcs of both modes. Files that they source from their own folder are taken in line.
proc constraint_lines {path} {
  set input [open $path]
  set lines [split [read -nonewline $input] "\n"]
  close $input
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname .*\]\s+(\S+)\]\s*$} $line -> name]} {
      lappend kept {*}[constraint_lines [file join [file dirname $path] $name]]
    } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  return $kept
}

set output [open $target w]
puts $output "# Written from [file tail $source] by [file tail [info script]], without its driving cells"
puts $output [join [constraint_lines $source] "\n"]
close $output
