set lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $lef

# METAL ONLY
# The abstract also blocks the threshold-voltage implants, which the top neither routes nor
# checks. Their obstructions are dropped, so that only M1 to M7 remain.
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set dropping 0
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set dropping [expr {![regexp {^M[1-7]$} $layer]}]
  } elseif {[regexp {^\s*END\M} $line]} {
    set dropping 0
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file
