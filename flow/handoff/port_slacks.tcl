# Worst setup and hold slack at every port but the clocks, in the session's time unit. An input
# that reaches no endpoint (an unread address bit, say) gets none, where the timer would print
# its input delay as a slack.
proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $path w]
  puts $file "port\tdirection\tsetup\thold"
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {$direction ni {input output} || $port in $clock_ports} {
      continue
    }
    set slacks {}
    foreach property {slack_max slack_min} {
      set value [get_property $object $property]
      if {$value eq "INF" || abs($value) > 1e9} {
        lappend slacks "-"
      } elseif {$direction eq "input" && ![llength [get_fanout -from $object -endpoints_only -flat]]} {
        lappend slacks "-"
      } else {
        lappend slacks [format %.2f $value]
      }
    }
    puts $file [join [list $port $direction {*}$slacks] \t]
  }
  close $file
}
