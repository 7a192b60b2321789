#!/usr/bin/env tclsh

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh remove_outputs.tcl NETLIST OUT TOP PORT.."
    exit 2
}
set ports [lassign $argv netlist out top]

set channel [open $netlist r]
set text [read $channel]
close $channel

# TOP MODULE
if {![regexp -indices "(?:^|\n)\\s*module\\s+\\\\?$top\\s*\\(" $text header_start]} {
    puts stderr "remove_outputs: no module $top in $netlist"
    exit 1
}
set list_start [lindex $header_start 1]
set list_end [string first ")" $text $list_start]
set body_end [string first "endmodule" $text $list_end]

# PORT LIST
set names {}
foreach name [split [string range $text $list_start+1 $list_end-1] ,] {
    set name [string trim $name]
    if {$name ni $ports} { lappend names $name }
}
if {[llength $names] != [llength [split [string range $text $list_start+1 $list_end-1] ,]] - [llength $ports]} {
    puts stderr "remove_outputs: not every one of $ports is a port of $top"
    exit 1
}
set header "([join $names {, }])"

# DECLARATIONS
# Each output becomes an internal wire, so that its drivers stay in place.
set body [string range $text $list_end+1 $body_end-1]
foreach port $ports {
    set pattern "(\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?(\\s+$port\\s*;)"
    if {[regsub $pattern $body {\1wire\2\3} body] != 1} {
        puts stderr "remove_outputs: no output declaration of $port in $top"
        exit 1
    }
}

set channel [open $out w]
puts -nonewline $channel [string range $text 0 $list_start-1]$header$body[string range $text $body_end end]
close $channel
