lassign $argv source target

set input [open $source]
set lines [split [read -nonewline $input] "\n"]
close $input

set output [open $target w]
puts $output "# Written from [file tail $source] by [file tail [info script]], without its driving cells"
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    continue
  }
  puts $output $line
}
close $output
