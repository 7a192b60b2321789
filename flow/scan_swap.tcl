# SCAN FLOP SWAP
# Every DFF[HL]QNx<n> becomes SDF[HL]x<n> with SE on scan_en; SI is joined when the chains are
# stitched after placement. The reset synchronisers stay plain flops, because test_mode holds
# their output released in test and scan must not load them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set left_out {}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_(.*)$} $master_name -> edge drive suffix]} {
    continue
  }
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    lappend left_out $name
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_$suffix"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 930 "No scan twin for $master_name ($name)"
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "Scan: $swapped flops swapped for scan flops, [llength $left_out] left out as reset synchronisers"
foreach name $left_out {
  puts "Scan: left out $name"
}
