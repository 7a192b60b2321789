source [file join [file dirname [info script]] spare_check.tcl]
check_spares "global placement"
source $::env(SCAN_STITCH_TCL)

# OUTPUT PORT NETS
# Timing repair may fold an output buffer into the gate in front of it, which in r13 left
# dsp_data[80] to [84] driven by an OAI22. The net between each output and its buffer is kept
# as it stands from here on. The inputs are kept with their buffers from before global
# placement.
set kept 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "Ports: $kept output nets kept as placed"
