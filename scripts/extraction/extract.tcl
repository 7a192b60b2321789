# LAYOUT
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so the extractor would read every via as
# a short. Take the platform's via values instead, which are in kilohms.
set tech [ord::get_db_tech]
set rc_script [open $::env(EXTRACT_VIA_RC) r]
foreach line [split [read $rc_script] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts "Via resistance: $cut [expr {$kilohms * 1000.0}] ohm"
  }
}
close $rc_script

# EXTRACTION
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
